# faster speed grade, 1.125 GHz rounded down to a whole picosecond
set clk_period 888

# pins at release 1.0's positions
set pin_positions flow/pins_release_1_0.tcl
