# Judges an ECO round's result, so that the rounds after a clean one are left
# out: it reads the round's 6_final database with the parasitics that the
# round's last session extracted, and writes eco_clean.txt into the results
# folder only if setup and hold slack are at least ECO_CLEAN_MARGIN ps at every
# corner (setup with scan enable held low), no pin breaks a slew, capacitance
# or fanout limit, and the round's detailed route ended with no violation. A figure that can't be read stops
# the session, and the stage with it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set clean_file $::env(RESULTS_DIR)/eco_clean.txt
file delete $clean_file
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "eco_judge: no parasitics $spef"
}
# read as parasitics.tcl reads them: once a corner, before and after the
# constraints, since the port budgets count from the routed tree
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(UMBER_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set margin 1.0
if {[info exists ::env(ECO_CLEAN_MARGIN)]} {
  set margin $::env(ECO_CLEAN_MARGIN)
}
set misses {}
proc judge_slack {kind min_max} {
  global misses margin
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    puts [format "eco_judge: %s %s %.1f ps" $corner $kind $slack]
    if {$slack < $margin} {
      lappend misses "$corner $kind [format %.1f $slack] ps"
    }
  }
}

judge_slack hold min

# the counts below need the checks that report_check_types sets up (without
# it the first count crashed, run r11), and the report goes into the log
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violated [regexp -all -line {\(VIOLATED\)} $electrical]
if {$violated != 0} {
  puts $electrical
}
puts "eco_judge: $violated lines VIOLATED in report_check_types"
if {$violated != 0} {
  lappend misses "$violated electrical violations"
}
foreach {kind count} [list slew [sta::max_slew_violation_count] \
                        capacitance [sta::max_capacitance_violation_count] \
                        fanout [sta::max_fanout_violation_count]] {
  puts "eco_judge: $count pins over the $kind limit"
  if {$count != 0} {
    lappend misses "$count $kind"
  }
}

# Setup is read with scan enable held low, as sign-off's functional mode reads
# it. The flow's mode leaves scan enable free with a budget of 0 ps, so that
# its bound into the fabric clock's flops read -43.8 ps at the top's global
# route in runs r10 and r11, a path that no sign-off mode has.
set_case_analysis 0 [get_ports scan_en]
judge_slack setup max

# The round's route writes its violations to its own report. A round that had
# nothing to route has none, and then the routed database it started from
# holds its violations.
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $route_report]} {
  set route_report $::env(RESULTS_DIR)/input_drc.rpt
}
if {![file exists $route_report]} {
  error "eco_judge: no violation report of the round's route"
}
set channel [open $route_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco_judge: $violations routing violations in [file tail $route_report]"
if {$violations != 0} {
  lappend misses "$violations routing violations"
}

if {[llength $misses] == 0} {
  set channel [open $clean_file w]
  puts $channel "clean at a margin of $margin ps"
  close $channel
  puts "eco_judge: clean, the rounds after this one are left out"
} else {
  puts "eco_judge: not clean ([join $misses {, }]), the next round runs"
}
