include = "signoff/rubicon_rot.limits.toml"
name = "rubicon_rot-$variant"
design = "design_eco.json"

[vars]
variant = "spares"
layout = "build/flow"
start = "build/flow/eco_status.def"

# spare cells on the ECO database of release 1.2, against the patched RTL and its synthesized netlist, since no function changes
[files]
synth = "$layout/eco/synth/rubicon_rot.v"
def = "$layout/spares.def"
gds = "$layout/spares.gds"

# spares go into free sites and every other cell stays where it was, with its clock, its pins and the supply grid
[frozen]
start = "$start"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8", "V9"]
except = ["spare_*_flop0", "spare_*_flop1"]
reason = "the 118 spare flip-flops are added with their clock pins tied low, so they count as new flip-flops of the clock tree but no clock net or tree cell changes"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/eco_status.sdc"]
vars = { clk_period = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/eco_status.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement; the ECO's flip-flops join the chains in its own stage, and spare flip-flops stay off the chains with every input tied"

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "output pixels are 12 bits wide and the interface drives bits 15:12 of TDATA low"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "tiles are framed by TUSER and a beat count, so TLAST is not read, and input pixels are 12 bits wide"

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
scheme = "qualified"
from = ["u_ring.commit_set"]
to = ["u_ctrl.active"]
reason = "the commit set changes only in a commit, which is refused while the request or the synchronized acknowledge is high, so it is stable whenever the synchronized request that enables its copy is high"

# the project's own bounds on the change (specification, section Spare cells): the planned spares and ties, the tie
# nets and the router's margin on other nets, and no cell of the ECO database moved
[[goal]]
figure = "cells_added"
min = 708
max = 708

[[goal]]
figure = "nets_rerouted"
max = 452

[[goal]]
figure = "cells_moved"
max = 0

# leakage stays under the recovery's own bound at TT (sign-off's power check, same workload)
[[goal]]
figure = "leakage_power_mw"
max = 1.08
