source $::env(UMBER_FLOW)/scripts/floorplan_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# each channel and reread port sits on the south edge straight below the slice
# pin that it feeds, so the port buffer and its wire stay in the strip beneath
set layer [[ord::get_db_tech] findLayer M5]
set pin_size [list [ord::dbu_to_microns [$layer getWidth]] 0.2]
set aligned 0
foreach port [port_names {ch_* rr_*}] {
  set bterm [$block findBTerm $port]
  set slice_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "umber_slice"} {
      set slice_pin $iterm
      break
    }
  }
  if {$slice_pin eq ""} {
    utl::error FLW 921 "port $port does not reach a slice pin"
  }
  set x [ord::dbu_to_microns [lindex [$slice_pin getAvgXY] 1]]
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size $pin_size \
    -force_to_die_boundary
  incr aligned
}
utl::info FLW 922 "placed $aligned channel and reread ports below their slice pins"

# decoder links in the middle of the north edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names dec_*] \
  -region top:[expr {$middle - 55}]-[expr {$middle + 55}]

# rebuilt data leaves east, level with the rebuild stages
set_io_pin_constraint -pin_names [port_names rb_*] \
  -region right:[expr {$die_height - 40}]-[expr {$die_height - 2}]

# configuration, clocks, resets and scan enter west
set_io_pin_constraint \
  -pin_names [port_names {ahb_* core_clk core_rst_n hclk hresetn scan_* test_mode}] \
  -region left:2-[expr {$die_height - 2}]
