# A clock gate's registers sit at the end of a subtree of their own, which the
# tree builder balances against the free registers only coarsely, and every
# shift path from an early branch into a late one took hold buffers (run r1).
# A gate whose registers arrive early at the slow corner gets delay buffers
# ahead of its clock pin, sized from the delay of the first one.
set ::gate_delay_cell BUFx2_ASAP7_75t_R
set gate_tolerance 15.0

proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "gate_balance: no arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean_slow_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [slow_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc registers_below {net} {
  set pins {}
  foreach leaf [clock_leaf_nets $net] {
    foreach load [$leaf getITerms] {
      if {[$load isInputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
  }
  return $pins
}

# clock port above a gate's clock pin through buffers, or none through another gate
proc gate_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

report_worst_slack -max -digits 1
set block [ord::get_db_block]
set free_mean [dict create]

# registers with a path from an input or to an output of the level, scan
# enable left out since it reaches every register
set port_registers [dict create]
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend port_inputs $port
  }
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

# A gate of port registers whose registers arrive late at the slow corner
# takes its clock from the tree one buffer further up, as long as that brings
# them nearer the free registers. The link output stage's gates sat on leaf
# buffers, and their registers arrived 60 to 80 ps after the mean, outside the
# port skew window (run r13). Gates of inner registers are left alone, since
# a climb loads the upper tree, which moves every register below it.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set root [gate_root $inst]
  set gated [[$inst findITerm GCLK] getNet]
  if {$root eq {} || $gated eq "NULL"} {
    continue
  }
  set registers [registers_below $gated]
  set at_ports 0
  foreach register $registers {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $register]]]} {
      incr at_ports
    }
  }
  if {$at_ports == 0} {
    continue
  }
  set free_registers [registers_below [[$block findBTerm $root] getNet]]
  set clock_pin [$inst findITerm CLK]
  set late [expr {[mean_slow_arrival $registers] - [mean_slow_arrival $free_registers]}]
  set first_late $late
  set levels 0
  while {$late > $gate_tolerance && [dict exists $::clock_parent [[$clock_pin getNet] getName]]} {
    set net [$clock_pin getNet]
    $clock_pin connect [dict get $::clock_parent [$net getName]]
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    set parent_late [expr {[mean_slow_arrival $registers] - [mean_slow_arrival $free_registers]}]
    if {abs($parent_late) >= abs($late)} {
      $clock_pin connect $net
      estimate_parasitics -placement
      report_worst_slack -max -digits 1
      break
    }
    set late $parent_late
    incr levels
  }
  if {$first_late > $gate_tolerance} {
    puts [format "gate_balance: %s, %d registers (%d at ports), %.1f ps late, %d levels up, now %.1f ps" \
      [$inst getName] [llength $registers] $at_ports $first_late $levels $late]
  }
}

set early_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set root [gate_root $inst]
  set gated [[$inst findITerm GCLK] getNet]
  if {$root eq {} || $gated eq "NULL"} {
    continue
  }
  set registers [registers_below $gated]
  if {[llength $registers] == 0} {
    continue
  }
  if {![dict exists $free_mean $root]} {
    dict set free_mean $root [mean_slow_arrival [registers_below [[$block findBTerm $root] getNet]]]
  }
  set early [expr {[dict get $free_mean $root] - [mean_slow_arrival $registers]}]
  if {$early > $gate_tolerance} {
    lappend early_gates [list [$inst getName] $registers $early]
  }
}

proc delay_gate {inst_name index} {
  set location [[[ord::get_db_block] findInst $inst_name] getLocation]
  insert_buffer -buffer_cell $::gate_delay_cell -load_pins [get_pins $inst_name/CLK] \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name ${inst_name}_delay_$index -net_name ${inst_name}_delay_net_$index
}

foreach gate $early_gates {
  delay_gate [lindex $gate 0] 0
}
estimate_parasitics -placement
report_worst_slack -max -digits 1

set inserted 0
set gate_report {}
foreach gate $early_gates {
  lassign $gate inst_name registers early
  set root [gate_root [$block findInst $inst_name]]
  set remaining [expr {[dict get $free_mean $root] - [mean_slow_arrival $registers]}]
  set step [expr {max($early - $remaining, 1.0)}]
  set count [expr {int(round($remaining / $step))}]
  for {set index 1} {$index <= min($count, 15)} {incr index} {
    delay_gate $inst_name $index
  }
  incr inserted [expr {1 + max(min($count, 15), 0)}]
  lappend gate_report [list $inst_name $early $step $count]
}
estimate_parasitics -placement
report_worst_slack -max -digits 1

foreach gate $early_gates report $gate_report {
  lassign $gate inst_name registers
  lassign $report - early step count
  set root [gate_root [$block findInst $inst_name]]
  set now [expr {[dict get $free_mean $root] - [mean_slow_arrival $registers]}]
  puts [format "gate_balance: %s, %d registers, %.1f ps early, %d buffers of %.1f ps, now %.1f ps" \
    $inst_name [llength $registers] $early [expr {1 + max($count, 0)}] $step $now]
}
puts "gate_balance: [llength $early_gates] gates delayed with $inserted buffers"
