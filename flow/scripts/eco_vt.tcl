source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Setup repair on the routed database by threshold voltage alone. The repair
# before the route judges the nets that it changes by placement estimates,
# and on the top's long links their new routes came out up to 150 ps slower
# (run r8). A swap keeps every wire, so the extracted parasitics stay exact
# and each swap is judged on the routed figure.
set spef $::env(RESULTS_DIR)/6_1_fill.spef
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(UMBER_SDC_FILE)
read_parasitics

# worst slack in ps over both corners
proc worst {min_max} {
  set slack 1e30
  foreach corner $::env(CORNERS) {
    set slack [expr {min($slack, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]])}]
  }
  return [format %.1f $slack]
}
set hold_floor [expr {min($::env(ECO_HOLD_MARGIN), [worst min])}]
puts "eco_vt: setup [worst max] ps, hold [worst min] ps before"

# the fastest twin of a cell with the same layout
proc fast_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master match stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return ${stem}SL
}

set swapped 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 20 \
                  -slack_max $::env(ECO_SETUP_MARGIN) -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set twin [fast_twin $master]
      if {$twin ne ""} {
        dict set candidates [$inst getName] [list $cell $master $twin]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }

  dict for {name swap} $candidates {
    lassign $swap cell master twin
    replace_cell $cell $twin
  }
  read_parasitics

  # a swap that takes a hold path below its old floor goes back
  set reverted 0
  dict for {name swap} $candidates {
    lassign $swap cell master twin
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold_floor} {
        replace_cell $cell $master
        incr reverted
        break
      }
    }
  }
  if {$reverted > 0} {
    read_parasitics
  }
  set kept [expr {[dict size $candidates] - $reverted}]
  incr swapped $kept
  puts "eco_vt: pass $pass, $kept cells swapped ($reverted taken back for hold), setup [worst max] ps, hold [worst min] ps"
  if {$kept == 0 || [worst max] >= $::env(ECO_SETUP_MARGIN)} {
    break
  }
}
puts "eco_vt: $swapped cells swapped for setup, setup [worst max] ps, hold [worst min] ps"

# Hold repair after the route by the opposite swap. A hold buffer added before
# the route is judged by placement estimates, and on the tops of run r14 the
# routes of copied clock buffers took hold from the repair's margin to -2.3 and
# -32.7 ps at FF. A cell of a failing hold path with setup slack to spare takes
# the next slower threshold voltage of the same layout, and a swap that takes
# its own setup below the floor, or its loads over the slew limit, goes back.
proc slow_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master match stem vt]} {
    return ""
  }
  set twin ${stem}[dict get {SL L L R} $vt]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

tee -quiet -variable slew_report {report_check_types -max_slew}
if {![regexp -line {^\S+\s+([0-9.]+)\s+[-0-9.e]+\s+[-0-9.e]+ \((VIOLATED|MET)\)} $slew_report match slew_limit]} {
  error "eco_vt: no slew limit in the report of report_check_types -max_slew"
}
proc load_slew {cell} {
  set slew 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set value [get_property $load slew_max]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
  }
  return $slew
}

# setup slack kept by a swap, in ps, and the setup slack a cell needs to be tried
set setup_floor [expr {min($::env(ECO_SETUP_MARGIN), [worst max])}]
set setup_room 20.0
set hold_swapped 0
for {set pass 1} {$pass <= 6 && [worst min] < $::env(ECO_HOLD_MARGIN)} {incr pass} {
  # the paths' output pins first, since reading a slack below updates the
  # timing and frees the paths
  set outputs [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 10 \
                  -slack_max $::env(ECO_HOLD_MARGIN) -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] $pin
      }
    }
  }
  set candidates [dict create]
  dict for {pin_name pin} $outputs {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        continue
      }
      set clock_net 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_net 1
        }
      }
      set setup [get_property $pin slack_max]
      if {$clock_net || ![string is double -strict $setup] || $setup < $setup_floor + $setup_room} {
        continue
      }
      set master [[$inst getMaster] getName]
      set twin [slow_twin $master]
      if {$twin ne ""} {
        dict set candidates [$inst getName] [list $cell $master $twin]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }

  dict for {name swap} $candidates {
    lassign $swap cell master twin
    replace_cell $cell $twin
  }
  read_parasitics

  set reverted 0
  dict for {name swap} $candidates {
    lassign $swap cell master twin
    set back [expr {[load_slew $cell] > $slew_limit}]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $setup_floor} {
        set back 1
      }
    }
    if {$back} {
      replace_cell $cell $master
      incr reverted
    }
  }
  if {$reverted > 0} {
    read_parasitics
  }
  set kept [expr {[dict size $candidates] - $reverted}]

  # a pass that moved the worst setup below the floor through a path that no
  # swapped cell drives goes back as a whole
  if {[worst max] < $setup_floor} {
    dict for {name swap} $candidates {
      lassign $swap cell master twin
      replace_cell $cell $master
    }
    read_parasitics
    puts "eco_vt: hold pass $pass taken back, setup [worst max] ps, hold [worst min] ps"
    break
  }
  incr hold_swapped $kept
  puts "eco_vt: hold pass $pass, $kept cells swapped ($reverted taken back for setup or slew), setup [worst max] ps, hold [worst min] ps"
  if {$kept == 0} {
    break
  }
}
puts "eco_vt: $hold_swapped cells swapped for hold, setup [worst max] ps, hold [worst min] ps"
set hold_floor [expr {min($::env(ECO_HOLD_MARGIN), [worst min])}]

# drivers of the pins over the slew limit, by the same swap
proc slew_violators {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set pins [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $report] {
    dict set pins $name 1
  }
  return [dict keys $pins]
}
set slew_swapped 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set violators [slew_violators]
  set candidates [dict create]
  foreach name $violators {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set twin [fast_twin $master]
    if {$twin ne ""} {
      dict set candidates [$inst getName] [list $cell $master $twin]
    }
  }
  puts "eco_vt: slew pass $pass, [llength $violators] pins over the limit, [dict size $candidates] drivers to swap"
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name swap} $candidates {
    lassign $swap cell master twin
    replace_cell $cell $twin
  }
  read_parasitics
  set reverted 0
  dict for {name swap} $candidates {
    lassign $swap cell master twin
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold_floor} {
        replace_cell $cell $master
        incr reverted
        break
      }
    }
  }
  if {$reverted > 0} {
    read_parasitics
  }
  incr slew_swapped [expr {[dict size $candidates] - $reverted}]
}
puts "eco_vt: $slew_swapped cells swapped for slew, [llength [slew_violators]] pins over the limit"
puts "eco_vt: setup [worst max] ps, hold [worst min] ps after"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
