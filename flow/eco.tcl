source flow/settings.tcl
source flow/corners.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_corners {SS FF}
read_db $flow_dir/route_detail.odb
set ::clock_tree_built 1
foreach sdc $func_sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# timing of the routed layout, from the parasitics that the routing stage extracted
# no extraction runs before the database is written again, since it would drop the router's patches
read_spef $flow_dir/route_detail.spef
report_corner_slack $report_dir/eco_before.rpt {SS FF}
set setup_margin 0
set hold_margin 3
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set limits [limit_violations]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations" $worst_setup $worst_hold $limits]

if {$worst_setup < $setup_margin || $worst_hold < $hold_margin || $limits > 0} {
  # connections and places before the repair
  # the wires of every net whose pins change or move are removed, so that the router takes them up again
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
  detailed_route {*}$route_args
  for {set retry 1} {$retry <= 3 && [detailed_route_num_drvs] > 0} {incr retry} {
    detailed_route {*}$route_args
  }
  puts "eco: [detailed_route_num_drvs] router violations left"
}

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
report_corner_slack $report_dir/eco_summary.rpt {SS FF}
report_design_area >> $report_dir/eco_summary.rpt
