# TLAST flag, clk to ring_clk: a level into a two-flip-flop synchronizer
# the bound is the tile-cut flag's 500 ps, for the same stated lag of its STATUS bit
set_max_delay 500 -ignore_clock_latency -to [get_pins u_ring.u_tlast_sync.meta*/D]
set_false_path -hold -to [get_pins u_ring.u_tlast_sync.meta*/D]
