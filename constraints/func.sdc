set_units -time ps -capacitance fF

# clk, at the period of the speed grade, which the flow's settings or the sign-off mode set
create_clock -name clk -period $clk_period [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en must be low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it carries a 10% derate in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# the last scan chain runs on ring_clk, the others on clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

# pixel streams, clk reset and scan on clk
set clk_inputs [get_ports [concat {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready rst_n scan_en} $clk_scan_in]]
set clk_outputs [get_ports [concat {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser} $clk_scan_out]]
set_input_delay {*}$clk_edge -max 425 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 375 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# register ring on ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 2000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# ring reset and the ring_clk scan chain
set ring_other_inputs [get_ports {ring_rst_n scan_in[15]}]
set_input_delay {*}$ring_edge -max 425 $ring_other_inputs
set_input_delay {*}$ring_edge -min 0 $ring_other_inputs
set_output_delay {*}$ring_edge -max 375 [get_ports scan_out[15]]
set_output_delay {*}$ring_edge -min 0 [get_ports scan_out[15]]

# resets
# rst_n is asynchronous and only feeds the first flop of its two-flop synchronizer, so it gets a bound of one clk period instead of a setup and hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, as above
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise, bounded by one ring_clk period
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check on ring_rst_n, as above
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
# each crossing is bounded by one period of its destination clock, and none has a hold check
# commit request, ring_clk to clk: a level into a two-flop synchronizer
set_max_delay $clk_period -ignore_clock_latency -to [get_pins u_ctrl.u_commit_sync.meta*/D]
set_false_path -hold -to [get_pins u_ctrl.u_commit_sync.meta*/D]
# commit acknowledge, clk to ring_clk: a level into a two-flop synchronizer
set_max_delay 4000 -ignore_clock_latency -to [get_pins u_ring.u_ack_sync.meta*/D]
set_false_path -hold -to [get_pins u_ring.u_ack_sync.meta*/D]
# clk reset flag, clk to ring_clk: a level into a two-flop synchronizer
set_max_delay 4000 -ignore_clock_latency -to [get_pins u_ring.u_flag_sync.meta*/D]
set_false_path -hold -to [get_pins u_ring.u_flag_sync.meta*/D]
# commit set, ring_clk to clk: the bus is sampled only while the synchronized request is high, and it is held stable from two clk edges before that until the acknowledge returns
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_ring.commit_set*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_ring.commit_set*] -to [get_clocks clk]
