# setup and hold across both levels: the top's final netlist with the slice's
# own netlist in each of its four places and each place's extracted parasitics
set top_results $::env(TOP_RESULTS)
set slice_results $::env(SLICE_RESULTS)
set platform $::env(PLATFORM_DIR)

define_corners slow fast
foreach corner {slow fast} pattern {*_SS_nldm_*.lib* *_FF_nldm_*.lib*} {
  foreach lib [lsort [glob $platform/lib/NLDM/$pattern]] {
    read_liberty -corner $corner $lib
  }
  foreach ram {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
    read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
  }
}

read_verilog $slice_results/6_final.v
read_verilog $top_results/6_final.v
link_design umber_rrs

# ASAP7 has one set of extraction rules, so each corner reads the same SPEF
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach corner {slow fast} {
  read_spef -corner $corner $top_results/6_final.spef
  foreach slice $slices {
    read_spef -corner $corner -path $slice $slice_results/6_final.spef
  }
}

# the top's constraints in the mode given, with the tree built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

puts "flat timing, mode $::env(UMBER_MODE)"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1

foreach corner {slow fast} {
  puts [format "corner %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: PASS"
