source flow/settings.tcl
source flow/corners.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_corners {SS FF}
read_db $flow_dir/route_global.odb
set ::clock_tree_built 1
foreach sdc $func_sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed routing
# ASAP7 has no antenna rules, so the router's antenna cure has nothing to do
# a route that ends with markers is run again from its own wires, which has cleared the last knots so far
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set retry 1} {$retry <= 3 && [detailed_route_num_drvs] > 0} {incr retry} {
  puts "detailed route: [detailed_route_num_drvs] violations left, retry $retry"
  detailed_route {*}$route_args
}
set markers [detailed_route_num_drvs]
puts "detailed route: $markers violations left"

# the DEF is written before any extraction, which would drop the router's patches
write_db $flow_dir/route_detail.odb
write_def $flow_dir/route_detail.def

# reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route_detail.spef
read_spef $flow_dir/route_detail.spef
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/route_detail_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/route_detail_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_detail_electrical.rpt
report_corner_slack $report_dir/route_detail_summary.rpt {SS FF}
report_design_area >> $report_dir/route_detail_summary.rpt
set summary [open $report_dir/route_detail_summary.rpt a]
puts $summary "Router violations: $markers"
close $summary
