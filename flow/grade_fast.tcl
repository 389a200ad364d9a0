# faster speed grade, 1.125 GHz rounded down to a whole picosecond
set clk_period 888

# pins at release 1.0's positions
set pin_positions flow/pins_release_1_0.tcl

# threshold-voltage recovery
# on the grade's frozen layout the recovery's timing was at most 6.6 ps kinder than sign-off's on setup (at 239 ps)
# and at least 2.2 ps stricter on every endpoint under 50 ps, so setup keeps 8 ps
# hold read up to 9.1 ps kinder, but an exchange to RVT only slows data paths (a first trial on an earlier layout
# lowered the worst hold by 0.2 ps), so the hold margin only has to stay under the start layout's own 5.8 ps
set recover_setup_margin 8.0
set recover_hold_margin 5.0

# clock tree
# with BUFx4 in the list the tree builder drove the west branch's 40 um nets with it, and after routing the
# registers of the two input buffers were clocked 30 ps after the rest, for 44.7 ps of skew at SS against 44.4
set clock_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
