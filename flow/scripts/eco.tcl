source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics come from the extraction of this database in a session of its
# own. The placement estimates made first stay on the nets that the repair
# adds or changes. The constraints are read here as before the tree, and read
# again once the tree is repaired.
read_sdc $::env(UMBER_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# connections of a net, as instance and pin names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# pin and obstruction shapes of a master on the routing and cut layers
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# wire of a net, as the codes of its encoding
proc wire_codes {net} {
  set wire [$net getWire]
  set codes {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend codes [$wire getOpcode $i] [$wire getData $i]
  }
  return $codes
}

# first instance name of the form prefix_N that is free, as an earlier round
# may have taken some
proc free_name {block prefix} {
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# cells, connections and wires before the repair
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
set wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set wires [$net getName] [wire_codes $net]
    }
  }
}

remove_fillers

# Sign-off holds every register clock pin to 60 ps of slew at the typical
# corner. Two leaves of run r3 reached 134 ps on registers 30 to 50 um from
# their buffer, where only the wire is slow, so the slow corner serves as the
# check. The far registers of such a leaf, in groups whose members lie within
# clock_group_span of another, each get a copy of the leaf's buffer beside
# them on the leaf's own input, and a leaf left with no load is removed. The
# nets whose pins change are renamed, so that the extracted parasitics read
# again below leave them on their placement estimates.
set clock_slew_limit 60.0
set clock_group_span [ord::microns_to_dbu 10.0]
set clock_copies 0
set copy_members {}
set renamed {}
set slow_sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend slow_sinks [[$iterm getNet] getName] $iterm
  }
}

# The tree builder hung 20 leaf buffers of the final slice of run r14 on one
# buffer up to 100 um away, and sign-off read their inputs at 344 to 380 ps
# against the 320 ps limit. A clock buffer whose input is over
# clock_buffer_slew_limit is therefore treated as a slow sink of its net in the
# same way, so that its driver is copied beside it.
set clock_buffer_slew_limit 250.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set input [$inst findITerm A]
  if {$input eq "NULL" || ![string match BUF* [$master getName]] || [$input getNet] eq "NULL"
      || [[$input getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/A]
  if {[llength $pin] != 1} {
    error "eco: no timing pin for [$inst getName]/A"
  }
  if {[get_property $pin slew_max] > $clock_buffer_slew_limit} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
      dict lappend slow_sinks [[$input getNet] getName] $input
    }
  }
}
dict for {net_name slow} $slow_sinks {
  set leaf [$block findNet $net_name]
  set driver [[$leaf getFirstOutput] getInst]
  set source [[$driver findITerm A] getNet]

  # groups of the leaf's loads, joined where two lie within the span
  set groups {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set joined [list [list $iterm $x $y]]
    set kept {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <= $clock_group_span} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend kept $group
      }
    }
    set groups [concat $kept [list $joined]]
  }

  foreach group $groups {
    set members [lmap member $group {lindex $member 0}]
    set late 0
    foreach member $members {
      if {$member in $slow} {
        set late 1
      }
    }
    if {!$late} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set name [free_name $block eco_clock_buffer]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block [string map {buffer net} $name]]
    $net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend copy_members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr clock_copies
  }
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  } else {
    lappend renamed $leaf
  }
  lappend renamed $source
}
foreach net [lsort -unique $renamed] {
  $net rename [$net getName]_eco
}
puts "eco: $clock_copies clock buffers added for [dict size $slow_sinks] leaves"

# The port budgets count from the mean clock arrival of the repaired tree, so
# the constraints are read again between two reads of the parasitics, as
# sign-off reads them. One read a corner, since a single read put hold at the
# fast corner 16 ps on the optimistic side on the slice of run r3.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(UMBER_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_tns -max
report_tns -min
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Where ECO_SLEW_RESIZE is 1, every input pin whose slew by the extraction is
# over ECO_SLEW_FRACTION of the limit (0.9 unless given) counts as over it,
# since the route that follows moves wires. The driver of such a pin takes the largest size of its family
# and threshold voltage up to four times its area. On the top of run r8 the
# placement estimate read half the extracted slew on such long nets, so
# repair_design left them. The limit is read from the constraints, which set it
# for the whole design and so for the slices' pins, whose views carry none.
proc slew_over_pins {threshold} {
  global slew_nets slew_ports
  set over [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend over [$db_net getName] $pin
    dict set slew_nets [$db_net getName] $net
  }
  # an output port, whose net is found through its driver
  foreach port [get_ports -filter "direction == output"] {
    set slew [get_property $port slew_max]
    if {$slew eq "" || $slew <= $threshold} {
      continue
    }
    set driver {}
    foreach fanin [get_fanin -to $port -levels 1 -flat] {
      if {[get_property $fanin direction] eq "output" && [get_full_name $fanin] ne [get_full_name $port]} {
        lappend driver $fanin
      }
    }
    if {[llength $driver] != 1} {
      error "eco: output port [get_full_name $port] has no single driver"
    }
    set net [get_nets -of_objects $driver]
    set db_net [sta::sta_to_db_net $net]
    dict lappend over [$db_net getName] $port
    dict set slew_nets [$db_net getName] $net
    dict set slew_ports [get_full_name $port] 1
  }
  return $over
}

# location of a cell's pin or of a port in database units, and the block that it belongs
# to, or top
proc load_place {load {is_port 0}} {
  set block [ord::get_db_block]
  if {$is_port} {
    set box [[$block findBTerm [get_full_name $load]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] top]
  }
  set term [sta::sta_to_db_pin $load]
  lassign [$term getAvgXY] ok x y
  set group top
  if {[[[$term getInst] getMaster] isBlock]} {
    set group [[$term getInst] getName]
  }
  return [list $x $y $group]
}

# the one output pin or input port that drives a net, as {pin name} or
# {port name}, or nothing
proc net_driver {net_name} {
  global slew_nets
  set net [dict get $slew_nets $net_name]
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $pins] == 1 && [llength $ports] == 0} {
    return [list pin $pins]
  }
  if {[llength $pins] == 0 && [llength $ports] == 1} {
    return [list port $ports]
  }
  return {}
}

set slew_nets [dict create]
set slew_ports [dict create]
if {[info exists ::env(ECO_SLEW_RESIZE)] && $::env(ECO_SLEW_RESIZE)} {
  tee -quiet -variable slew_report {report_check_types -max_slew}
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \((VIOLATED|MET)\)} $slew_report match slew_limit]} {
    error "eco: no slew limit in the report of report_check_types -max_slew"
  }
  set slew_fraction 0.9
  if {[info exists ::env(ECO_SLEW_FRACTION)]} {
    set slew_fraction $::env(ECO_SLEW_FRACTION)
  }
  set slew_threshold [expr {$slew_fraction * $slew_limit}]
  set over_nets [slew_over_pins $slew_threshold]
  puts "eco: slew limit $slew_limit ps, [dict size $over_nets] nets with pins over $slew_threshold ps by the extraction"

  # A pin over the threshold that stands more than ECO_SLEW_STEP um from its
  # driver gets a chain below even where a larger driver brings it under on
  # its old wire, because the route that follows gives the resized driver's
  # net a new wire. Every pin left over the limit after the first rounds of
  # run r11 (4 on the final top, 11 on the base top) was on such a net, its
  # driver resized from BUFx3 to BUFx16f and its loads 110 to 200 um away, and
  # read 322 to 352 ps after the route.
  set dbu [$block getDbUnitsPerMicron]
  set far_pins [dict create]
  dict for {net_name pins} $over_nets {
    lassign [net_driver $net_name] kind driver
    if {$kind eq "pin"} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok driver_x driver_y
    } elseif {$kind eq "port"} {
      lassign [load_place $driver 1] driver_x driver_y
    } else {
      continue
    }
    foreach pin $pins {
      lassign [load_place $pin [dict exists $slew_ports [get_full_name $pin]]] x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > $::env(ECO_SLEW_STEP)} {
        dict lappend far_pins $net_name [get_full_name $pin]
      }
    }
  }
  set drivers [dict create]
  dict for {net_name pins} $over_nets {
    lassign [net_driver $net_name] kind pin
    if {$kind ne "pin"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1 && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set slew_resized 0
  dict for {name cell} $drivers {
    set lib_cell [get_lib_cells -of_objects $cell]
    set master [get_name $lib_cell]
    if {![regexp {^([A-Z0-9]+)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master match family suffix]} {
      continue
    }
    set area [get_property $lib_cell area]
    set best {}
    set best_area $area
    foreach equiv [get_lib_cells -quiet */${family}x*${suffix}] {
      set equiv_name [get_name $equiv]
      set equiv_area [get_property $equiv area]
      if {![regexp "^${family}x\\d+f?${suffix}\$" $equiv_name] || $equiv_area <= $best_area || $equiv_area > 4 * $area} {
        continue
      }
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $equiv_name]} {
          set usable 0
        }
      }
      if {$usable} {
        set best $equiv_name
        set best_area $equiv_area
      }
    }
    if {$best ne ""} {
      replace_cell $cell $best
      puts "eco: $name $master resized to $best for slew"
      incr slew_resized
    }
  }
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set over_nets [slew_over_pins $slew_threshold]
  puts "eco: $slew_resized drivers resized for slew, [dict size $over_nets] nets still with pins over $slew_threshold ps with their extracted wires"
  set far_added 0
  dict for {net_name pins} $far_pins {
    set listed {}
    if {[dict exists $over_nets $net_name]} {
      foreach pin [dict get $over_nets $net_name] {
        lappend listed [get_full_name $pin]
      }
    }
    # by name among the net's pins, since a resized cell's pins are made
    # anew, and a pattern fails on names that carry escaped brackets
    set net [dict get $slew_nets $net_name]
    set on_net [dict create]
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      dict set on_net [get_full_name $pin] $pin
    }
    foreach name $pins {
      if {[lsearch -exact $listed $name] >= 0} {
        continue
      }
      if {![dict exists $on_net $name]} {
        error "eco: pin $name is no longer on net $net_name"
      }
      dict lappend over_nets $net_name [dict get $on_net $name]
      incr far_added
    }
  }
  puts "eco: $far_added pins more than $::env(ECO_SLEW_STEP) um from their driver take a chain although resized under $slew_threshold ps"

  # A pin that stays over is on a wire too long for any driver. Its net's pins
  # over the limit are grouped by the slice or memory that they belong to, the
  # others making one group, and each group gets a chain of buffers on the
  # straight line from the driver to the group's centre, at equal steps of at
  # most ECO_SLEW_STEP um (two steps at least). On the final top of run r9,
  # after a round whose chains had steps of up to 150 um, the loads of its
  # buffers read at most 283.5 ps at SS where they stood within 75 um of their
  # buffer, and up to 478 ps beyond 125 um (14,477 loads read). A buffer that
  # would stand over a slice or a memory moves to just above it, into the band
  # of top-level rows.
  set core [$block getCoreArea]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  # names go on from an earlier round's buffers
  set slew_buffers 0
  set slew_chains 0
  set slew_name_base [llength [get_cells -quiet eco_slew_buffer_*]]
  dict for {net_name pins} $over_nets {
    lassign [net_driver $net_name] kind driver
    if {$kind eq "pin"} {
      set driver_term [sta::sta_to_db_pin $driver]
      lassign [$driver_term getAvgXY] ok driver_x driver_y
      set master [[$driver_term getInst] getMaster]
      set suffix _ASAP7_75t_SL
      if {![$master isBlock]} {
        regexp {(_ASAP7_75t_[A-Z]+)$} [$master getName] match suffix
      }
    } elseif {$kind eq "port"} {
      lassign [load_place $driver 1] driver_x driver_y
      set master NULL
      set suffix _ASAP7_75t_SL
    } else {
      error "eco: net $net_name has no single driver"
    }
    set groups [dict create]
    foreach pin $pins {
      dict lappend groups [lindex [load_place $pin [dict exists $slew_ports [get_full_name $pin]]] 2] $pin
    }
    # a slice's output or a port drives only the first buffer, beside it
    set first 1
    if {$kind eq "port" || [$master isBlock]} {
      set first 0
    }
    dict for {group group_pins} $groups {
      set sum_x 0.0
      set sum_y 0.0
      set worst 0.0
      foreach pin $group_pins {
        lassign [load_place $pin [dict exists $slew_ports [get_full_name $pin]]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      set centre_x [expr {$sum_x / [llength $group_pins]}]
      set centre_y [expr {$sum_y / [llength $group_pins]}]
      set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $dbu}]
      set steps [expr {max(2, int(ceil($distance / $::env(ECO_SLEW_STEP))))}]
      # the buffer nearest the pins first, each next one driving the last
      set loads $group_pins
      for {set step [expr {$steps - 1}]} {$step >= $first} {incr step -1} {
        set x [expr {round($driver_x + ($centre_x - $driver_x) * $step / $steps)}]
        set y [expr {round($driver_y + ($centre_y - $driver_y) * $step / $steps)}]
        foreach box $blocks {
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set y [expr {[$box yMax] + $dbu}]
          }
        }
        set x [expr {max([$core xMin] + $dbu, min([$core xMax] - 2 * $dbu, $x))}]
        set y [expr {max([$core yMin] + $dbu, min([$core yMax] - $dbu, $y))}]
        set name eco_slew_buffer_[expr {$slew_name_base + $slew_buffers}]_
        # insert_buffer appends a number to the names that it is given
        set buffer [insert_buffer -buffer_cell BUFx12f$suffix -load_pins $loads \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name $name -net_name [string map {buffer net} $name]]
        set loads [get_pins -quiet -of_objects $buffer -filter "direction == input"]
        if {[llength $loads] != 1} {
          error "eco: insert_buffer gave no buffer with one input for $net_name"
        }
        incr slew_buffers
      }
      puts "eco: $net_name, [llength $group_pins] pins of $group up to [format %.1f $worst] ps, [format %.1f $distance] um away, [expr {$steps - $first}] buffers towards ([format %.1f [expr {$centre_x / $dbu}]] [format %.1f [expr {$centre_y / $dbu}]])"
      incr slew_chains
    }
  }
  # The extraction is not read again: insert_buffer keeps a net's name on the
  # side of its loads, where the old wire's parasitics would be taken up. The
  # nets that it changed keep the placement estimates that it gave them.
  puts "eco: $slew_buffers buffers in $slew_chains chains inserted along long wires"
}

# On a routed design repair_timing estimates the nets it changes with the
# incremental global router, which crashed in addDirtyNet on a database that
# this stage had written. It therefore runs as on a placed design, and those
# nets keep their placement estimates.
rename design_is_routed design_is_routed_saved
proc design_is_routed {args} {
  return 0
}
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose

# ECO_HOLD_EXTRA pairs a pattern of register clock pins with a hold margin in
# ps that their endpoints get in this repair on top of ECO_HOLD_MARGIN, as
# extra hold uncertainty on those pins, which is taken off again after it.
# It is for endpoints that flat timing across both levels reads below this
# stage's extraction with the slice's views (the top's TOP_HOLD_EXTRA).
set hold_extra_pins {}
if {[info exists ::env(ECO_HOLD_EXTRA)] && [string trim $::env(ECO_HOLD_EXTRA)] ne ""} {
  if {[llength $::env(ECO_HOLD_EXTRA)] % 2 != 0} {
    utl::error FLW 951 "ECO_HOLD_EXTRA must pair each pin pattern with a margin in ps"
  }
  set hold_uncertainty [dict create]
  set sdc_in [open $::env(UMBER_SDC_FILE)]
  foreach line [split [read $sdc_in] \n] {
    if {[regexp {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks\s+\{?([A-Za-z_0-9]+)\}?\]} $line -> value clock_name]} {
      dict set hold_uncertainty $clock_name $value
    }
  }
  close $sdc_in
  foreach {pattern extra} $::env(ECO_HOLD_EXTRA) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      utl::error FLW 952 "ECO_HOLD_EXTRA: no pin matches $pattern"
    }
    foreach pin $pins {
      # a pin's uncertainty replaces its clock's, so it is the clock's hold
      # uncertainty from the constraints plus the extra margin
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        utl::error FLW 953 "ECO_HOLD_EXTRA: [get_full_name $pin] has [llength $clocks] clocks, not one"
      }
      set clock_name [get_name [lindex $clocks 0]]
      if {![dict exists $hold_uncertainty $clock_name]} {
        utl::error FLW 954 "ECO_HOLD_EXTRA: no hold uncertainty of $clock_name in $::env(UMBER_SDC_FILE)"
      }
      set_clock_uncertainty -hold [expr {[dict get $hold_uncertainty $clock_name] + $extra}] $pin
      lappend hold_extra_pins $pin
    }
    puts "eco: [llength $pins] clock pins matching $pattern repaired with $extra ps more hold margin"
  }
}

# The copies' input nets and their own nets keep their placement estimates
# until the route, and after the routes of run r14 the registers on copies
# were clocked up to 80 ps later than those on their leaf, which left hold at
# -14.4 and -32.7 ps at FF. Their clock pins therefore get ECO_COPY_HOLD_EXTRA
# ps more hold margin in this repair.
if {[llength $copy_members] > 0 && $::env(ECO_COPY_HOLD_EXTRA) > 0} {
  if {![info exists hold_uncertainty]} {
    set hold_uncertainty [dict create]
    set sdc_in [open $::env(UMBER_SDC_FILE)]
    foreach line [split [read $sdc_in] \n] {
      if {[regexp {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks\s+\{?([A-Za-z_0-9]+)\}?\]} $line -> value clock_name]} {
        dict set hold_uncertainty $clock_name $value
      }
    }
    close $sdc_in
  }
  set copy_pins 0
  foreach name $copy_members {
    # bare brackets only, since odb names keep their own escapes
    set pin [get_pins -quiet [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      utl::error FLW 955 "eco: no timing pin for the copied clock's load $name"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock_name [get_name [lindex $clocks 0]]
    if {![dict exists $hold_uncertainty $clock_name]} {
      utl::error FLW 956 "eco: no hold uncertainty of $clock_name in $::env(UMBER_SDC_FILE)"
    }
    set_clock_uncertainty -hold [expr {[dict get $hold_uncertainty $clock_name] + $::env(ECO_COPY_HOLD_EXTRA)}] $pin
    lappend hold_extra_pins $pin
    incr copy_pins
  }
  puts "eco: $copy_pins clock pins on copied clock buffers repaired with $::env(ECO_COPY_HOLD_EXTRA) ps more hold margin"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 5 -verbose

# An endpoint that repair_timing leaves short of hold (RSZ-0064) gets a buffer
# of its own ahead of its pin.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_fixes 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set name [free_name $block eco_hold_buffer]
  insert_buffer -buffer_cell $hold_buffer -load_pins [get_property $path endpoint] \
    -buffer_name $name -net_name [string map {buffer net} $name]
  incr hold_fixes
}
puts "eco: $hold_fixes hold buffers inserted ahead of endpoints"
if {[llength $hold_extra_pins] > 0} {
  unset_clock_uncertainty -hold $hold_extra_pins
}
rename design_is_routed {}
rename design_is_routed_saved design_is_routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells may move, so that the wires of the others stay
# valid. The router would otherwise take up every net of a shifted cell.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net keeps its wires unless its connections changed or one of its cells was
# added, moved or given a master of another layout. A swap between threshold
# voltages keeps the layout.
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set keep [expr {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {!$keep} {
      break
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $cells $inst_name]} {
      set keep 0
      break
    }
    lassign [dict get $cells $inst_name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      set keep 0
    } elseif {$master ne [[$inst getMaster] getName]} {
      set keep [expr {[master_shapes [[ord::get_db] findMaster $master]] eq [master_shapes [$inst getMaster]]}]
    }
  }
  if {!$keep} {
    lappend changed_nets $net
  }
}
# The router stopped with DRT-1231 on the scan enable pin of an unchanged
# flop whose net kept its wires (run r5), since a new or moved cell beside a
# pin can take its access point. Every net of a cell that abuts a changed
# cell in its row is therefore routed again too.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend changed_cells $inst
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend changed_cells $inst
  } elseif {$master ne [[$inst getMaster] getName]
            && [master_shapes [[ord::get_db] findMaster $master]] ne [master_shapes [$inst getMaster]]} {
    lappend changed_cells $inst
  }
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  dict lappend row_cells [[$inst getBBox] yMin] $inst
}
set neighbour_gap [expr {[ord::microns_to_dbu 0.216]}]
set taken [dict create]
foreach net $changed_nets {
  dict set taken [$net getName] 1
}
set neighbour_nets 0
foreach changed $changed_cells {
  set box [$changed getBBox]
  if {![dict exists $row_cells [$box yMin]]} {
    continue
  }
  foreach inst [dict get $row_cells [$box yMin]] {
    set other [$inst getBBox]
    if {$inst eq $changed || [$other xMax] < [$box xMin] - $neighbour_gap || [$other xMin] > [$box xMax] + $neighbour_gap} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $taken [$net getName]]} {
        continue
      }
      dict set taken [$net getName] 1
      lappend changed_nets $net
      incr neighbour_nets
    }
  }
}
puts "eco: [llength $changed_cells] cells changed, $neighbour_nets nets of their neighbours taken up with them"

# The top's detailed route of run r5 ended at one spacing violation between
# a wire and the M3 ring round a slice, which its last iterations did not
# clear. The nets named in the routed database's violations are routed again
# here with the repaired ones.
set violation_file $::env(RESULTS_DIR)/input_drc.rpt
set violation_nets 0
if {[file exists $violation_file]} {
  set channel [open $violation_file]
  set violation_text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $violation_text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name of the routed database's violations"
    }
    if {[$net getWire] ne "NULL" && ![dict exists $taken [$net getName]]} {
      dict set taken [$net getName] 1
      lappend changed_nets $net
      incr violation_nets
    }
  }
  puts "eco: [regexp -all -line {^violation type} $violation_text] violations in the routed database, $violation_nets of their nets taken up"
} else {
  puts "eco: no violation report of the routed database"
}

# pins that an earlier session's route found without access point
set access_file $::env(RESULTS_DIR)/eco_access_pins.txt
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_pins [split [string trim [read $channel]] \n]
  close $channel
  # The base top's first round of run r13 stopped on ch_admit[0] of slice 2
  # and, once that net was taken up, on rr_valid[0] beside it, each after a
  # route of 15 minutes. A pin of a slice therefore brings the nets of the
  # slice's pins within 10 um of it.
  set access_reach [ord::microns_to_dbu 10]
  set access_nets 0
  foreach pin $access_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net found on $pin"
    }
    set access_iterms [list $iterm]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      foreach other [$inst getITerms] {
        set other_box [$other getBBox]
        if {[$other getNet] ne "NULL"
            && [$other_box xMax] >= [$box xMin] - $access_reach && [$other_box xMin] <= [$box xMax] + $access_reach
            && [$other_box yMax] >= [$box yMin] - $access_reach && [$other_box yMin] <= [$box yMax] + $access_reach} {
          lappend access_iterms $other
        }
      }
    }
    foreach access_iterm $access_iterms {
      set net [$access_iterm getNet]
      if {[$net getWire] ne "NULL" && ![$net isSpecial] && ![dict exists $taken [$net getName]]} {
        dict set taken [$net getName] 1
        lappend changed_nets $net
        incr access_nets
      }
    }
  }
  puts "eco: $access_nets nets of [llength $access_pins] pins without access point and their neighbours taken up"
}

foreach net $changed_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: wires of [llength $changed_nets] nets taken up"

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"

# An incremental global route on a database read afresh stopped in the repair
# (GRT-0703). A plain one routes only the nets without wires, and the detailed
# router leaves the routed nets alone in its first passes.
#
# The second round on run r5's slice stopped with DRT-1231 on the scan enable
# pin of an untouched flip-flop whose net kept its wires, although every pin
# had its access point after pin_access. Taking up that net and routing again
# in the same session left 12 violations in the final revision's slice. The
# pins so named are now written out and the session stops, and the next
# session, which makes the same repair, takes up their nets before the route.
if {$unrouted > 0} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
  set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 -verbose 1]
  set route_log {}
  if {[catch {tee -variable route_log $route_command} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] > 0} {
      set channel [open $access_file a]
      foreach {line pin} $pins {
        puts $channel $pin
      }
      close $channel
      puts "eco: [expr {[llength $pins] / 2}] pins without access point written to [file tail $access_file]"
    }
    error $message
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# nets whose wires the router changed beyond those taken up
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wires $name] && [$net getWire] ne "NULL" && [wire_codes $net] ne [dict get $wires $name]} {
    incr rerouted
  }
}
puts "eco: [expr {$rerouted - [llength $changed_nets]}] nets rerouted beyond those taken up"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
