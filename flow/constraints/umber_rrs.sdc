# func and shift are the signed-off modes; the flow reads this file with
# UMBER_MODE unset, which is func with scan enable left free
set umber_mode flow
if {[info exists ::env(UMBER_MODE)]} {
  set umber_mode $::env(UMBER_MODE)
}
set shift [expr {$umber_mode eq "shift"}]
set func [expr {$umber_mode eq "func"}]

# core clock
set core_period [expr {$shift ? 10000 : 1176}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
set fabric_period [expr {$shift ? 10000 : 2500}]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the accumulators have a typical view only and carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The cells' own limit, set for the whole design so that it holds at the
# slices' pins too, since their views carry none: run r8's top had 169 slice
# inputs over it, up to 1.6 ns at SS, and neither the repair nor sign-off saw them
set_max_transition 320 [current_design]

# test pins
if {$shift} {
  # scan enable held high: every flop shifts and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # test_mode bypasses the reset synchronisers and lets the tester drive the internal resets
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional use keeps test_mode low, with the resets passing their synchronisers
  set_case_analysis 0 [get_ports test_mode]
}
if {$func} {
  set_case_analysis 0 [get_ports scan_en]
}

# budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# channel streams and reread commands
set channel_inputs [get_ports {ch_data[*] ch_sop[*] ch_valid[*] rr_ready[*]}]
set channel_outputs [get_ports {ch_ready[*] ch_admit[*] rr_cmd[*] rr_valid[*]}]
set_input_delay {*}$core_outside -max 530 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 530 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# decoder links and status
set decoder_inputs [get_ports {dec_ready[*] dec_sts_valid[*] dec_sts_tag[*] dec_sts_ok[*]}]
set decoder_outputs [get_ports {dec_data[*] dec_tag[*] dec_last[*] dec_valid[*] dec_sts_ready[*]}]
set_input_delay {*}$core_outside -max 590 $decoder_inputs
set_input_delay {*}$core_outside -min 0 $decoder_inputs
set_output_delay {*}$core_outside -max 590 $decoder_outputs
set_output_delay {*}$core_outside -min 0 $decoder_outputs

# rebuilt data
set rebuild_inputs [get_ports rb_ready]
set rebuild_outputs [get_ports {rb_data[*] rb_tag[*] rb_last rb_valid}]
set_input_delay {*}$core_outside -max 640 $rebuild_inputs
set_input_delay {*}$core_outside -min 0 $rebuild_inputs
set_output_delay {*}$core_outside -max 640 $rebuild_outputs
set_output_delay {*}$core_outside -min 0 $rebuild_outputs

# scan chains
set scan_delay [expr {$shift ? 0.4 * $core_period : 500}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max $scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max $scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]
# Scan enable is timed on core_clk alone, and reaches the few hclk flops under
# the crossing bound. The flow leaves it free so that hold repair also sees the
# shift paths, and gives it no at-speed budget because its setup is a
# shift-mode path at 10 ns; functional sign-off holds it at 0.
if {!$shift} {
  set scan_en_delay [expr {$func ? 500 : 0}]
  set_input_delay {*}$core_outside -max $scan_en_delay [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# ahb-lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# resets
# the raw resets are asynchronous and reach only their two-flop synchronisers,
# which need a bound on the delay rather than a clocked budget
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# a synchroniser takes the reset edge at any time and has no hold check
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# configuration crossing
# requests and acknowledges pass two-flop synchronisers and the data stays held
# until the far side takes it, which leaves only the delay to be bounded
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# the clocks are asynchronous and have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
