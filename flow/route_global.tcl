source flow/settings.tcl
source flow/corners.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_corners {SS FF}
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
foreach sdc $func_sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global routing
# a route that ends with overflow stops the stage here, before detailed routing
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_slack $report_dir/route_global_before.rpt {SS FF}

# repair on routed estimates
# each repair is legalized and only the nets it touched are routed again
set setup_margin 5
set hold_margin 8
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_timing.rpt
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/route_global_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/route_global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_global_electrical.rpt
report_corner_slack $report_dir/route_global_summary.rpt {SS FF}
report_design_area >> $report_dir/route_global_summary.rpt

write_db $flow_dir/route_global.odb
write_def $flow_dir/route_global.def
