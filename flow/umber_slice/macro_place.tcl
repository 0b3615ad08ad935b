source $::env(UMBER_FLOW)/scripts/floorplan_util.tcl

# datapath column between the pins of a facing pair of staging banks
set column_width 13.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# staging banks, bank 0 west to bank 3 east
set banks [macros_of_master fakeram_256x128]
if {[llength $banks] != 4} {
  utl::error FLW 901 "expected 4 staging banks, found [llength $banks]"
}
set bank_width [macro_width [lindex $banks 0]]
set bank_height [macro_height [lindex $banks 0]]
set bank_y [snap_down [expr {$core_top - $bank_height}] $::macro_grid_y]

# each pair faces its column, so the left bank is mirrored to bring its pins east
set x $core_left
foreach bank $banks orientation {MY R0 MY R0} {
  set x [snap_up $x $::macro_grid_x]
  place_macro -macro_name [$bank getName] -orientation $orientation \
    -location [list $x $bank_y] -exact
  set x [expr {$x + $bank_width}]
  if {$orientation eq "MY"} {
    set x [expr {$x + $column_width}]
  }
}

# context and retry tables in the link corner, stacked against the east edge
set context [macros_of_master {fakeram7_128x64 fakeram_256x64}]
set retry [macros_of_master fakeram7_64x28]
if {[llength $context] != 1 || [llength $retry] != 1} {
  utl::error FLW 902 "expected one context table and one retry table"
}

set context_x [snap_down [expr {$core_right - [macro_width $context]}] $::macro_grid_x]
set context_y [snap_down [expr {$core_top - [macro_height $context]}] $::macro_grid_y]
place_macro -macro_name [$context getName] -orientation R0 \
  -location [list $context_x $context_y] -exact

set retry_x [snap_down [expr {$core_right - [macro_width $retry]}] $::macro_grid_x]
set retry_y [snap_down [expr {$context_y - [macro_height $retry]}] $::macro_grid_y]
place_macro -macro_name [$retry getName] -orientation R0 \
  -location [list $retry_x $retry_y] -exact

report_macro_placement
