# low-power base of release 2.0 at 941 ps: release 1.4's function in plain RTL, each SRAM clocked through a gate of
# its own, laid out anew with the spares in the base

# bounds of the tile-cut and TLAST flags into their synchronizers
lappend func_sdc constraints/eco_status.sdc constraints/status_tlast.sdc
set shift_sdc {constraints/shift.sdc constraints/eco_status.sdc constraints/status_tlast.sdc}

# pins at release 1.0's positions
set pin_positions flow/pins_release_1_0.tcl

# SRAM clock gates
# the macro's clock pin takes 25 fF, on which the ICGx1 of the RTL gives 197 ps of delay at SS and the largest LVT
# gate 38 ps; the gates' delay comes off the SRAMs' lead, so they hang one level higher than the macros did
set sram_gate_cell ICGx8DC_ASAP7_75t_L
set sram_clock_levels 4

# the branch's BUFx12 stands halfway from the branch's driver to its two gates, which splits the wire to the
# channel in two; beside the driver all four stood at the clock root, the supply drop peaked there, and the
# placement estimate of the undivided wire clocked the SRAMs late enough to draw hold buffers onto their inputs
set sram_clock_buffer_at 0.5

# spares on the recovered database
# release 1.4's change used four of the five clusters of the I/O column, so the base gives the column 10 rows of
# clusters in place of 5
set spares_from recover
set spares_io_rows 10
