# the stock flow skips repair after the tree, so re-read the constraints with the
# tree built (the budgets then count from the mean clock arrival) and repair here
set ::clock_tree_built 1
read_sdc $::env(UMBER_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
