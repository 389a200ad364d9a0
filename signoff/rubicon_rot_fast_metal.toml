include = "signoff/rubicon_rot_fast.limits.toml"
name = "rubicon_rot_fast-$variant"
design = "design_fast_metal.json"

[vars]
variant = "metal"
layout = "build/fast"
start = "build/fast/spares.def"

# the metal-only change of release 1.4 on the spare database, against the RTL with both patches and its synthesized
# netlist, so that equiv proves the metal change equal to the RTL change
[files]
synth = "$layout/metal/synth/rubicon_rot.v"
def = "$layout/metal_eco.def"
gds = "$layout/metal_eco.gds"

# only spare pins, the nets that they join and the wiring of those nets change, on M1 to M5 and V1 to V4
[frozen]
start = "$start"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_north_3_flop0", "spare_engine_4_flop0", "spare_io_3_flop0", "spare_io_3_flop1", "spare_io_4_flop0", "spare_north_3_flop1", "spare_engine_5_flop0", "spare_engine_5_flop1", "spare_in_b_3_flop0", "spare_io_1_flop0"]
reason = "the spare flip-flops that the change uses take a clock from a leaf of their own domain, so they count as new sinks of the clock tree; no clock net's driver, tree cell or other sink changes"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/eco_status.sdc", "constraints/metal_eco.sdc"]
vars = { clk_period = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/eco_status.sdc", "constraints/metal_eco.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement; the ECO's flip-flops and the spare flip-flops that the metal change uses join the chains in their own stages, and the other spare flip-flops stay off the chains with every input tied"

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "output pixels are 12 bits wide and the interface drives bits 15:12 of TDATA low"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "input pixels are 12 bits wide"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.meta"]
modes = ["func"]
reason = "the clk domain's reset input is asynchronous and reaches only its two-flip-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta"]
modes = ["func"]
reason = "the ring domain's reset input is asynchronous and reaches only its two-flip-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_req", "u_ctrl.commit_ack", "u_ctrl.clk_reset_flag"]
reason = "the commit request, its acknowledge and the clk reset flag are levels of the four-phase commit handshake, each through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.cut_flag"]
to = ["u_ring.u_cut_sync.meta"]
reason = "the tile-cut flag is a level that changes at most once a tile, read by the ring through two flip-flops like the clk reset flag"

[[crossing]]
scheme = "synchroniser"
from = ["metal_eco_net_tlast_flag_n"]
to = ["metal_eco_net_tlast_meta_n"]
reason = "the TLAST flag is a level that changes at most once a tile, read by the ring through two spare flip-flops like the tile-cut flag; both are named by their output nets, since their spares differ between layouts"

[[crossing]]
scheme = "qualified"
from = ["u_ring.commit_set"]
to = ["u_ctrl.active"]
reason = "the commit set changes only in a commit, which is refused while the request or the synchronized acknowledge is high, so it is stable whenever the synchronized request that enables its copy is high"

# the project's own bounds on the change (specification, section Metal-only ECO): no cell added, removed, resized or
# moved, and the nets that the change joins (103) plus the margin of 5 derived from releases 1.2 and 1.3
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 108

# leakage stays under the recovery's own bound at TT (sign-off's power check, same workload)
[[goal]]
figure = "leakage_power_mw"
max = 1.07
