read_db $::env(RESULTS_DIR)/$::env(LAYOUT_DB)

set image $::env(REPORTS_DIR)/[file rootname $::env(LAYOUT_DB)].png
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]

# about 8 pixels a micron on a slice and 4 on the top
set resolution [expr {$width > 300 ? 0.25 : 0.125}]

# the supply straps and pins on M6 and above would cover the cells, and the
# display controls go to save_image itself because a session without the GUI
# ignores gui::set_display_controls
set options {}
foreach control {Nets/Power Nets/Ground Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $image
puts "layout image $image"
