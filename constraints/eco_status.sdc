# tile cut flag, clk to ring_clk: a level into a two-flip-flop synchronizer
# the bound is 500 ps, not a ring_clk period, because the stated lag of STATUS bit 3 needs the flag at the first
# stage within 4 ns less two clk periods and the clk tree's insertion delay
set_max_delay 500 -ignore_clock_latency -to [get_pins u_ring.u_cut_sync.meta*/D]
set_false_path -hold -to [get_pins u_ring.u_cut_sync.meta*/D]
