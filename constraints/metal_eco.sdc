# TLAST flag, clk to ring_clk: a level into a two-flip-flop synchronizer on spare cells
# the first stage is found through the net that the change names, since its spare differs between layouts; the
# bound is the same 500 ps as the tile-cut flag's, for the same lag
set tlast_meta_d [get_pins -of_objects [get_nets metal_eco_net_flag_value] -filter "direction == input"]
set_max_delay 500 -ignore_clock_latency -to $tlast_meta_d
set_false_path -hold -to $tlast_meta_d
