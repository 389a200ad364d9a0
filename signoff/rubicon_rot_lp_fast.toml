include = "signoff/rubicon_rot_lp_fast.limits.toml"
design = "design_lp_fast.json"

# the low-power base of release 2.0, faster grade, 888 ps: release 1.4's function in plain RTL with each SRAM clocked only when it
# is accessed, laid out anew with the spare cells in the base
[files]
synth = "build/lp_fast/synth/rubicon_rot.v"
def = "build/lp_fast/spares.def"
gds = "build/lp_fast/spares.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/eco_status.sdc", "constraints/status_tlast.sdc"]
vars = { clk_period = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/eco_status.sdc", "constraints/status_tlast.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement; the spare flip-flops stay off the chains with every input tied"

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
from = ["u_ctrl.tlast_flag"]
to = ["u_ring.u_tlast_sync.meta"]
reason = "the TLAST flag is a level that changes at most once a tile, read by the ring through two flip-flops like the tile-cut flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring.commit_set"]
to = ["u_ctrl.active"]
reason = "the commit set changes only in a commit, which is refused while the request or the synchronized acknowledge is high, so it is stable whenever the synchronized request that enables its copy is high"
