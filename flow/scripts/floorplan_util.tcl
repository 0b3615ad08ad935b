# macro origins go on the site grid across and on the M4 track pitch upright,
# because the fakeram pins are M4 stubs at a multiple of 48 nm from the origin
set ::macro_grid_x 0.054
set ::macro_grid_y 0.048

proc snap_down {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc snap_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc snap_nearest {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

proc macros_of_master {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        lappend found [list [$inst getName] $inst]
        break
      }
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc report_macro_placement {} {
  foreach inst [macros_of_master *] {
    set box [$inst getBBox]
    puts [format "macro %-50s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" \
      [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# bits of a bus port from low to high, as names
proc bus_bits {port low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}
