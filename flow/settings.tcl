# clk period in ps, release 1.0's grade
set clk_period 941

# functional constraints of the stages; the low-power base adds the bounds of its two status flags
set func_sdc {constraints/func.sdc}
set shift_sdc {constraints/shift.sdc}

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef $platform_dir/lef/fakeram_256x128.lef
set macro_lib $platform_dir/lib/NLDM/fakeram_256x128.lib
set macro_master fakeram_256x128
set vt_flavors {R L SL}
set cell_lefs [lmap flavor $vt_flavors { string cat $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# cells that are never used
# DFFHQx4 has Q where its scan twin has QN, and the set/reset flop and the latches have no scan twin at all
# FAx1 is barred because its ripple chains in the twiddle multipliers missed the clock by 59 ps after placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* FAx1_*}

# floorplan
# the die is the core, fixed at RTL freeze as (5,688 um2 of synthesized cells + 11,236 um2 of SRAMs) / 0.54 at 4:1,
# with the height rounded to 328 rows
set die_width 354.24
set die_height 88.56
set ring_strip 8.0
set sram_width 16.72
set sram_height 84.0
set channel_width 10.0
set macro_halo 1.0
set tap_distance 25.0

# west to east: ring entry, IN_A, IN_B, I/O column and engine, INT_1, INT_2, ring exit
set buffer_order {u_buf_in_a u_buf_in_b u_buf_int_1 u_buf_int_2}
set buffer_width [expr {2 * $sram_width + $channel_width}]
set buffer_west(u_buf_in_a) $ring_strip
set buffer_west(u_buf_in_b) [expr {$ring_strip + $buffer_width}]
set buffer_west(u_buf_int_1) [expr {$die_width - $ring_strip - 2 * $buffer_width}]
set buffer_west(u_buf_int_2) [expr {$die_width - $ring_strip - $buffer_width}]
set middle_west [expr {$ring_strip + 2 * $buffer_width}]
set middle_east $buffer_west(u_buf_int_1)
set io_column_width 56.0
set io_column_east [expr {$middle_west + $io_column_width}]

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set scan_chains 16
set pin_sides {
  top {s_axis_* clk rst_n scan_en}
  bottom {m_axis_*}
  left {ring_in_* ring_clk ring_rst_n scan_in*}
  right {ring_out_* scan_out*}
}
set pin_spans [dict create top [list $middle_west $middle_east] bottom [list $middle_west $io_column_east]]

# power grid
# strap_pitch_m9 is the largest step between the M9 pairs over the middle rows
set rail_width 0.018
set strap_width 1.6
set strap_spacing 1.0
set strap_pitch_m9 14.4
set stack_cut_pitch 0.114
set stack_columns 4
set bridge_width 1.6
set bridge_pitch 5.4

# placement
set place_density 0.60
set utilization_plan 0.54
set utilization_limit 0.70
set scan_en_fanout 24
set scan_en_buffer BUFx4_ASAP7_75t_R

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 25
set clock_cluster_size 24

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# threshold-voltage recovery
# margins on the recovery's own slack, which reads the router's extraction where sign-off extracts afresh
# on release 1.0's earlier layout the recovery read 26.2 ps of setup at SS where sign-off read 30.5, and 10.2 ps of
# hold at FF for 10.3, but endpoint by endpoint it was up to 7.5 ps kinder on setup (at 258 ps of slack) and
# 7.3 ps on hold, so both margins are 8 ps
set recover_setup_margin 8.0
set recover_hold_margin 8.0

# speed grade
# a grade other than release 1.0's sets its own values in flow/grade_NAME.tcl, read last so that they win
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/grade_$::env(GRADE).tcl
}
