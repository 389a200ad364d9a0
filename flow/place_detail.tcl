source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib
read_db $flow_dir/scan_stitch.odb
foreach sdc $func_sdc {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_wns > $report_dir/place_summary.rpt
report_tns >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

write_db $flow_dir/place_detail.odb
write_def $flow_dir/place_detail.def
write_verilog -remove_cells [list $tap_master] $flow_dir/place_detail.v
