# an SDC view read back in OpenSTA started clean: the kit's Liberty of one corner, the SRAM's, the delivered netlist
# and the view, nothing of the flow's settings; scripts/sdc_readback.py runs this and judges every line it prints
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

puts "readback: reading $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
puts "readback: read"

# constraints that leave a part of the design untimed, each listed one by one
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay -loops \
  -generated_clocks
puts "readback: checked"

# register clock pins on a net that a tie cell drives (the spare flip-flops), which no clock can reach
foreach pin [all_registers -clock_pins] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      puts "readback: tied [get_full_name $pin]"
    }
  }
}
foreach clock [all_clocks] {
  puts "readback: clock [get_name $clock] period [get_property $clock period]"
}

# this timer passes no clock edge through an integrated clock gate whose test enable is held at 1, so in shift mode
# it leaves the registers behind the gates untimed; the endpoints are listed again with only the gates' test
# enables held at 0, which must leave none unconstrained
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set enables [lmap gate $gates { get_pins [get_full_name $gate]/SE }]
puts "readback: released [llength $enables] clock gate test enables"
if {[llength $enables] > 0} {
  set_case_analysis 0 $enables
}
check_setup -verbose -unconstrained_endpoints -no_clock
puts "readback: released checked"
puts "readback: done"
