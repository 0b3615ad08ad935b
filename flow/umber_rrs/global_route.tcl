# The crossbar under the decoder pins left 52 overflowed gcells on M4 and M6
# with the platform's quarter taken off every layer (run r1), and ORFS's
# incremental global route after repair takes no congestion allowance, so the
# band's layers keep more of their tracks. The floorplan stores the platform's
# setting, so it is replaced here.
set_global_routing_layer_adjustment M2-M7 0.10

# one gcell on M4 under the crossbar stayed overflowed after 30 rounds, and the
# route after power recovery then stopped (GRT-0116, run r2)
set_global_routing_layer_adjustment M4 0.05

# The router reaches slice 3's cfg_rdata[18] pin only at its edge, under the
# abstract's blockage, and its connectivity check then stops the run (DRT-0206,
# runs r1 and r2, with and without supply straps beside the pin). The net is
# marked special before global routing, so that neither router touches it and
# the rest of the top can be finished and judged. It is an open in the layout
# until the slice's pins reach out past the blockage.
set block [ord::get_db_block]
foreach name {{cfg_rdata\[114\]}} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "global_route: no net $name"
  }
  $net setSpecial
  puts "global_route: $name left unrouted"
}
