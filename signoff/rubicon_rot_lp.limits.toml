# Rubicon-ROT low-power base at 1.0625 GHz: the function of release 1.4 with each SRAM clocked only when it is
# accessed, in the outline and pins of release 1.0
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 4.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# pixel streams and every other port, on clk
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: cycles between output tile starts in the sustained workload
[[goal]]
figure = "bench_tile_cycles"
max = 12900

# outline fixed at RTL freeze: (5,688 um2 of synthesized cells + 11,236 um2 of SRAMs) / 0.54 at 4:1, 354.24 x 88.56 um
[[goal]]
figure = "die_area_um2"
min = 31371.0
max = 31372.0

# power at TT on the sustained workload: release 1.4 gave 78.57 mW, of which 22.9 mW is the SRAMs' clock pins at
# every edge; gated to about 1.2 accesses a cycle they take about 3.4 mW, which puts the block near 59 mW
[[goal]]
figure = "power_mw"
max = 64.0

# leakage at TT stays within the threshold-voltage recovery's bound
[[goal]]
figure = "leakage_power_mw"
max = 1.08
