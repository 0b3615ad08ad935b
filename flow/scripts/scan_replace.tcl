set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_replace: the design has no connected scan_en port"
}
set scan_en [$scan_en_port getNet]

# clock gates must open in shift, or their registers never see a shift edge
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_en} {
    error "scan_replace: clock gate [$inst getName] has SE off scan_en"
  }
  incr gates
}

# scan input held low until the chains are stitched
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm $tie_pin] connect $tie_net

# Each flop is replaced by a new instance, because swapMaster needs identical
# pins. Constraints written on a flop's own pins would be lost with it, and
# the project's constraints have none.
set swapped [dict create]
set refused {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master_name]} {
    lappend refused "$name ($master_name)"
    continue
  } else {
    continue
  }
  if {$scan_master eq "NULL"} {
    lappend refused "$name ($master_name)"
    continue
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]

  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect $tie_net
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  dict incr swapped $master_name
}

if {[llength $refused]} {
  error "scan_replace: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}

set total 0
dict for {master_name count} $swapped {
  puts "scan_replace: $count $master_name"
  incr total $count
}
puts "scan_replace: $total flops swapped for scan flops, $gates clock gates on scan_en"
