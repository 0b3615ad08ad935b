source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

# write_timing_model counts the input driver into every arc, which would hide
# about 25 ps of hold at the top, so the views are written without it
set sdc_in [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $::env(OBJECTS_DIR)/${stage}_abstract.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}

# write_timing_model leaves the derates out, so each input's setup and hold
# check is raised by what the derates cost its worst path inside the block,
# read as the change of the port's slack with the derates taken away. The top
# then reads a path across the edge as flat timing does. The inputs are
# timed from their own clock's source here, since a reference pin's latency
# would be derated too.
set inputs [all_inputs -no_clocks]
set input_clocks {}
foreach port $inputs {
  foreach path [find_timing_paths -from $port -path_delay max] {
    set clock [get_property $path startpoint_clock]
    if {$clock ne "" && $clock ne "NULL"} {
      lappend input_clocks $port $clock
      break
    }
  }
}
unset_input_delay $inputs
foreach {port clock} $input_clocks {
  set_input_delay 0 -clock $clock $port
}
set ports {}
foreach port $inputs {
  lappend ports [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
}
unset_timing_derate

set check_margins [dict create]
foreach {name derated_setup derated_hold} $ports {
  set port [get_ports $name]
  set setup_margin 0.0
  set hold_margin 0.0
  if {abs($derated_setup) < 1e6} {
    set setup_margin [expr {max(0.0, [get_property $port slack_max] - $derated_setup)}]
  }
  if {abs($derated_hold) < 1e6} {
    set hold_margin [expr {max(0.0, [get_property $port slack_min] - $derated_hold)}]
  }
  dict set check_margins $name [list $setup_margin $hold_margin]
}

foreach corner $::env(CORNERS) {
  set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  set view_in [open $view]
  set view_text [read $view_in]
  close $view_in
  set view_out [open $view w]
  set pin ""
  set margin 0.0
  set raised 0
  foreach line [split [string trimright $view_text \n] \n] {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set margin 0.0
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
      set margin 0.0
      if {[dict exists $check_margins $pin]} {
        set margin [lindex [dict get $check_margins $pin] [expr {$check eq "setup" ? 0 : 1}]]
      }
    } elseif {[regexp {timing_type : } $line]} {
      set margin 0.0
    } elseif {$margin > 0.0 && [regexp {^(\s*values\(")([-0-9.eE]+)("\);)$} $line -> head value tail]} {
      set line $head[format %.5f [expr {$value + $margin}]]$tail
      incr raised
    }
    puts $view_out $line
  }
  close $view_out
  puts "abstract: $raised check values raised by the derates"
}

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
