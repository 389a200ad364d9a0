source flow/settings.tcl
source flow/corners.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_corners {SS TT FF}
read_db $flow_dir/eco.odb
set ::clock_tree_built 1
foreach sdc $func_sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# fill
# plain fillers only, since decap cells put in after routing can break spacing to the wires above them
set filler_cells [lmap flavor $vt_flavors { string cat FILLER_ASAP7_75t_$flavor }]
lappend filler_cells {*}[lmap flavor $vt_flavors { string cat FILLERxp5_ASAP7_75t_$flavor }]
filler_placement $filler_cells
global_connect
check_placement -verbose

# final views
# the DEF is written before extraction, which would drop the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical_cells [concat $tap_master $filler_cells]
write_verilog -remove_cells $physical_cells $flow_dir/final.v

# final timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_corner_slack $report_dir/final_summary.rpt {SS TT FF}
report_design_area >> $report_dir/final_summary.rpt
