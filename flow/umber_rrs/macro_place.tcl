source $::env(UMBER_FLOW)/scripts/floorplan_util.tcl

set channel_width 10.0
set east_end_width 44.0

# slices stand this high above the die's south edge, over the port buffer strip
set slice_y 3.024

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# slices 0 to 3 from west to east, the east pair mirrored so that every link
# corner faces the die centre
set slices [macros_of_master umber_slice]
if {[llength $slices] != 4} {
  utl::error FLW 911 "expected 4 slices, found [llength $slices]"
}
set slice_width [macro_width [lindex $slices 0]]
set slice_y [snap_nearest $slice_y $::macro_grid_y]
set x [expr {$die_right - $east_end_width - 4 * $slice_width - 3 * $channel_width}]

# an M5 pin of a mirrored slice lands on the top's track only when the slice
# origin is half a track pitch off the pitch, so R0 and MY copies snap apart
set track_pitch 0.048
foreach slice $slices orientation {R0 R0 MY MY} {
  set x [snap_nearest $x $track_pitch]
  if {$orientation eq "MY"} {
    set x [format %.3f [expr {$x + $track_pitch / 2}]]
  }
  place_macro -macro_name [$slice getName] -orientation $orientation \
    -location [list $x $slice_y] -exact
  set x [expr {$x + $slice_width + $channel_width}]
}
set east_end_left [expr {$x - $channel_width}]

# rebuild accumulators as a facing pair in the east end, the XOR column between
# them and the rebuild and rb_ stages above them
set accumulators [macros_of_master fakeram_256x128]
if {[llength $accumulators] != 2} {
  utl::error FLW 912 "expected 2 rebuild accumulators, found [llength $accumulators]"
}
set ram_width [macro_width [lindex $accumulators 0]]
set ram_y [snap_up $core_bottom $::macro_grid_y]
set west_ram_x [snap_up $east_end_left $::macro_grid_x]
set east_ram_x [snap_down [expr {$core_right - $ram_width}] $::macro_grid_x]
place_macro -macro_name [[lindex $accumulators 0] getName] -orientation MY \
  -location [list $west_ram_x $ram_y] -exact
place_macro -macro_name [[lindex $accumulators 1] getName] -orientation R0 \
  -location [list $east_ram_x $ram_y] -exact

report_macro_placement
