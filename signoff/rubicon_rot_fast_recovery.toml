include = "signoff/rubicon_rot_fast.limits.toml"
name = "rubicon_rot_fast-$variant"
design = "design_fast.json"

[vars]
variant = "recovery"
layout = "build/fast"
start = "build/fast/final/rubicon_rot.def"

# the threshold-voltage recovery of the signed-off layout, with the synthesized netlist as before
[files]
synth = "build/fast/synth/rubicon_rot.v"
def = "$layout/recover.def"
gds = "$layout/recover.gds"

# cells only change flavor in place, so logic, places, pins and every signal wire stay as signed off
[frozen]
start = "$start"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement"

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
scheme = "qualified"
from = ["u_ring.commit_set"]
to = ["u_ctrl.active"]
reason = "the commit set changes only in a commit, which is refused while the request or the synchronized acknowledge is high, so it is stable whenever the synchronized request that enables its copy is high"

# the recovery must lower leakage below the grade's frozen layout's 1.073 mW at TT (sign-off's power check, same
# workload); the eight SRAMs' typical view holds 1.031 mW of it at every corner
[[goal]]
figure = "leakage_power_mw"
max = 1.07
