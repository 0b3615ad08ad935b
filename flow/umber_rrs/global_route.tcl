# The crossbar under the decoder pins left 52 overflowed gcells on M4 and M6
# with the platform's quarter taken off every layer (run r1), and ORFS's
# incremental global route after repair takes no congestion allowance, so the
# band's layers keep more of their tracks. The floorplan stores the platform's
# setting, so it is replaced here.
set_global_routing_layer_adjustment M2-M7 0.10

# one gcell on M4 under the crossbar stayed overflowed after 30 rounds, and the
# route after power recovery then stopped (GRT-0116, run r2)
set_global_routing_layer_adjustment M4 0.05

# The slice's abstract blocks every layer up to 0.192 um past its outline, and
# the router left an M2 wire 13 nm from that blockage beside slice 3 after 25
# iterations (run r5's trial). M1 to M3 are kept clear for 0.5 um round each
# slice, where the top has neither cells nor pins, except on its south side.
# There the strip of about 2.5 um between the die edge and the slice holds
# every channel and reread port's buffer and their hold chains (205 hold
# buffers under slice 0's rr_cmd ports on the base top of run r13), and a
# 0.5 um ring took a fifth of its M2 and M3 tracks: that top's global route
# left one M2 gcell at 24 of 23 tracks there and stopped (GRT-0232). The
# south ring is 0.3 um, which still keeps the router 0.108 um off the
# abstract's blockage; with it the same clock tree routed with no overflow.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ring [ord::microns_to_dbu 0.5]
set south_ring [ord::microns_to_dbu 0.3]
set existing [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "umber_slice"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $ring}]
  set y0 [expr {[$box yMin] - $south_ring}]
  set x1 [expr {[$box xMax] + $ring}]
  set y1 [expr {[$box yMax] + $ring}]
  foreach layer {M1 M2 M3} {
    foreach strip [list [list $x0 $y0 [$box xMin] $y1] [list [$box xMax] $y0 $x1 $y1] \
                     [list $x0 $y0 $x1 [$box yMin]] [list $x0 [$box yMax] $x1 $y1]] {
      if {![dict exists $existing [list $layer {*}$strip]]} {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
      }
    }
  }
}
