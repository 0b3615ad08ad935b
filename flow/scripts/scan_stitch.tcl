global block db column_pitch clock_of_net second_stage created_nets
set block [ord::get_db_block]
set db [ord::get_db]
set level $::env(DESIGN_NAME)
set created_nets 0

# clock port and edge behind a clock pin, through buffers, inverters and gates
set clock_of_net [dict create]
proc clock_source {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set edge rise
  if {[regexp {^SDFL} [[[$iterm getInst] getMaster] getName]]} {
    set edge fall
  }
  set key [$net getName]
  if {![dict exists $clock_of_net $key]} {
    dict set clock_of_net $key [trace_clock $net]
  }
  lassign [dict get $clock_of_net $key] port inverted
  if {$port eq ""} {
    return {}
  }
  if {$inverted} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  return [list $port $edge]
}

proc trace_clock {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
      if {[string match INV* $master]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return {}
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# split a count as evenly as possible, extra flops from chain first onward
proc balanced {total count first} {
  set sizes {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set extra [expr {($chain - $first + $count) % $count < $total % $count}]
    lappend sizes [expr {$total / $count + $extra}]
  }
  return $sizes
}

# Flops are cut into horizontal stripes of equal count, one a chain from the
# bottom up, and each stripe is walked in columns, alternately up and down.
set column_pitch [ord::microns_to_dbu 5.0]
proc serpentine {flops sizes direction} {
  global column_pitch
  set by_height [lsort -integer -index 2 $flops]
  set chains {}
  set start 0
  foreach size $sizes {
    set stripe [lrange $by_height $start [expr {$start + $size - 1}]]
    incr start $size
    set columns [dict create]
    foreach flop $stripe {
      dict lappend columns [expr {[lindex $flop 1] / $column_pitch}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set order {}
    set upward 1
    foreach key $keys {
      set column [lsort -integer -index 2 [dict get $columns $key]]
      if {!$upward} {
        set column [lreverse $column]
      }
      foreach flop $column {
        lappend order [lindex $flop 0]
      }
      set upward [expr {!$upward}]
    }
    lappend chains $order
  }
  return $chains
}

# a synchroniser's second stage follows its first, so that no chain ends on a first stage
proc with_second_stages {order} {
  global second_stage
  set full {}
  foreach inst $order {
    lappend full $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend full [dict get $second_stage [$inst getName]]
    }
  }
  return $full
}

proc new_net {} {
  global block created_nets
  incr created_nets
  return [odb::dbNet_create $block scan_link_$created_nets]
}

# remove buffers and ties left driving nothing once a scan port is moved
proc remove_if_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  if {![regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_if_unloaded $input
  }
}

# thread flops between the net that fed a load and the load itself
proc stitch {source load flops} {
  global block db created_nets
  set old [$load getNet]
  $load disconnect

  # Verilog would read a net left with the port's name as the port itself
  if {$old ne "NULL" && [$load getObjectType] == $::odb::dbBTermObj &&
      [$old getName] eq [$load getName]} {
    $old rename scan_link_[incr created_nets]
  }

  set net $source
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net]
      [$inst findITerm QN] connect $net
    }
  }

  # A port is given a buffer where the last flop's output already leaves by
  # another port, because one net cannot carry two output ports cleanly.
  if {[$load getObjectType] == $::odb::dbBTermObj && [llength [$net getBTerms]]} {
    regexp {_ASAP7_75t_(\w+)$} [[[lindex $flops end] getMaster] getName] -> flavor
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flavor] \
      scan_port_buffer_[$load getName]]
    [$buffer findITerm A] connect $net
    set net [new_net]
    [$buffer findITerm Y] connect $net
  }
  $load connect $net
  if {$old ne "NULL" && $old ne $source} {
    remove_if_unloaded $old
  }
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block $name]
  }
  return [$port getNet]
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# scan flops by clock

set found {}
set first_stages {}
set second_stages [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  lappend found [list $inst $clock]
  set name [$inst getName]
  if {[regexp {^(.+)[./]first_stage\y} $name -> prefix]} {
    lappend first_stages $prefix $inst
  } elseif {[regexp {^(.+)[./]data_out\y} $name -> prefix]} {
    dict set second_stages $prefix $inst
  }
}

set second_stage [dict create]
set paired [dict create]
foreach {prefix inst} $first_stages {
  if {![dict exists $second_stages $prefix]} {
    error "scan_stitch: no second stage found for [$inst getName]"
  }
  set second [dict get $second_stages $prefix]
  dict set second_stage [$inst getName] $second
  dict set paired [$second getName] 1
}

set flops [dict create]
foreach pair $found {
  lassign $pair inst clock
  if {[dict exists $paired [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [centre_x $inst] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_flops {}
set fabric_flops {}
dict for {clock list} $flops {
  if {$clock eq {core_clk rise}} {
    set core_flops $list
  } elseif {$clock eq {hclk rise} && $level ne "umber_slice"} {
    set fabric_flops $list
  } else {
    error "scan_stitch: no chain takes [llength $list] flops on [join $clock { }]"
  }
}

set report {}

if {$level eq "umber_slice"} {

  # slice: eight chains from the west edge to the east edge
  set chains [serpentine $core_flops [balanced [llength $core_flops] 8 0] east]
  for {set chain 0} {$chain < 8} {incr chain} {
    set order [with_second_stages [lindex $chains $chain]]
    stitch [port_net "scan_in\[$chain\]"] [$block findBTerm "scan_out\[$chain\]"] $order
    lappend report [list $chain [llength $order] 0 {}]
  }

} else {

  # top: chains 0 to 7 pass the slices in the order the RTL wires them
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "umber_slice"} {
      if {[clock_source [$inst findITerm core_clk]] ne {core_clk rise}} {
        error "scan_stitch: [$inst getName] is not clocked by core_clk"
      }
      lappend slices $inst
    }
  }
  set slice_west [$die xMax]
  foreach inst $slices {
    set slice_west [expr {min($slice_west, [[$inst getBBox] xMin])}]
  }

  # The top's core flops join the chain in three places: the west end ahead
  # of the first slice, everything east of the die centre on the hop that
  # crosses it, and the band west of the centre on the way back to the port.
  set west {}
  set east {}
  set band {}
  foreach flop $core_flops {
    set x [lindex $flop 1]
    if {$x < $slice_west} {
      lappend west $flop
    } elseif {$x >= $centre} {
      lappend east $flop
    } else {
      lappend band $flop
    }
  }
  set west_chains [serpentine $west [balanced [llength $west] 8 0] east]
  set east_first [expr {[llength $west] % 8}]
  set east_chains [serpentine $east [balanced [llength $east] 8 $east_first] east]
  set band_first [expr {($east_first + [llength $east]) % 8}]
  set band_chains [serpentine $band [balanced [llength $band] 8 $band_first] west]

  for {set chain 0} {$chain < 8} {incr chain} {

    # hops from the port through each slice to the port
    set hops {}
    set net [port_net "scan_in\[$chain\]"]
    set from_x [$die xMin]
    while {1} {
      set load {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isBlock] &&
            [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
          set load $iterm
        }
      }
      if {$load eq ""} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set load $bterm
          }
        }
      }
      if {$load eq ""} {
        error "scan_stitch: chain $chain stops at net [$net getName]"
      }
      if {[$load getObjectType] == $::odb::dbBTermObj} {
        lappend hops [list $net $load $from_x [$die xMin]]
        break
      }
      set slice [$load getInst]
      lappend hops [list $net $load $from_x [centre_x $slice]]
      set net [[$slice findITerm "scan_out\[$chain\]"] getNet]
      set from_x [centre_x $slice]
      if {[llength $hops] > [llength $slices]} {
        error "scan_stitch: chain $chain loops through the slices"
      }
    }

    set segments {}
    set crossing 0
    set top_flops 0
    set passed 0
    set last [expr {[llength $hops] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      lassign [lindex $hops $index] net load from_x to_x
      set order {}
      if {$index == 0} {
        set order [with_second_stages [lindex $west_chains $chain]]
        set where west
      } elseif {$index == $last} {
        set order [with_second_stages [lindex $band_chains $chain]]
        set where band
      } elseif {($from_x - $centre) * ($to_x - $centre) < 0} {
        set order [with_second_stages [lindex $east_chains $chain]]
        set where east
        incr crossing
      }
      if {[llength $order]} {
        stitch $net $load $order
        lappend segments "$where [llength $order]"
        incr top_flops [llength $order]
      }
      if {[$load getObjectType] != $::odb::dbBTermObj} {
        lappend segments [[$load getInst] getName]
        incr passed
      }
    }
    if {$crossing != 1 && [llength $east]} {
      error "scan_stitch: chain $chain crosses the die centre $crossing times"
    }
    lappend report [list $chain $top_flops $passed $segments]
  }

  # chain 8 stays on hclk in the west end
  set order [with_second_stages [lindex [serpentine $fabric_flops [list [llength $fabric_flops]] east] 0]]
  stitch [port_net "scan_in\[8\]"] [$block findBTerm "scan_out\[8\]"] $order
  lappend report [list 8 [llength $order] 0 {}]
}

# every flop stitched and the tie gone
set tie_net [$block findNet scan_si_tie]
if {$tie_net ne "NULL"} {
  set loose {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loose [[$iterm getInst] getName]
    }
  }
  if {[llength $loose]} {
    error "scan_stitch: [llength $loose] scan flops on no chain: [lrange $loose 0 9]"
  }
  remove_if_unloaded $tie_net
}
set stitched 0
foreach row $report {
  incr stitched [lindex $row 1]
}
if {$stitched != [llength $found]} {
  error "scan_stitch: $stitched of [llength $found] scan flops stitched"
}

if {[llength [$block getGlobalConnects]]} {
  global_connect
}

# Chain report, read by the shift simulation. Flops and inversion count this
# level only, and a top chain adds the slices that it passes.
set lines [list "# chain flops slices inverting path"]
foreach row $report {
  lassign $row chain count passed segments
  lappend lines [string trimright [format "%d %d %d %s %s" $chain $count $passed \
    [expr {$count % 2 ? "yes" : "no"}] [join $segments ", "]]]
}
puts "scan_stitch: $stitched flops in [llength $report] chains, no lockup latch"
puts [join $lines \n]
set report_file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report_file [join $lines \n]
close $report_file
