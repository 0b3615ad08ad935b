# the slice stays a black box with its default size, and the netlist reader
# takes no parameter on a cell, so the elaborated value is dropped
setparam -unset TRACKED_CODEWORDS t:umber_slice
