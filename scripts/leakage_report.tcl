source flow/settings.tcl
source flow/corners.tcl

set corner $::env(LEAKAGE_CORNER)
set report $::env(LEAKAGE_REPORT)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_def $::env(LEAKAGE_DEF)

# every logic cell must have its Liberty view, or its leakage would be left out without a word
set unmapped {}
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  if {$master ne $tap_master && ![string match FILLER* $master] && [get_lib_cells -quiet */$master] eq ""} {
    lappend unmapped "$master ($count cells)"
  }
}
if {[llength $unmapped] > 0} {
  puts "FAIL: no Liberty view at $corner for [join $unmapped {, }]"
  exit 1
}

set ::clock_tree_built 1
foreach sdc $func_sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(LEAKAGE_SPEF)

# the same activity on both layouts: every net 0.1 toggles a clk period, clocks at their own rate
set_power_activity -global -activity 0.1 -duty 0.5 -clock [get_clocks clk]

lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
if {!($total > 0)} {
  puts "FAIL: no power computed for $::env(LEAKAGE_DEF)"
  exit 1
}
# the SRAMs' leakage comes from their typical-only view at every corner, so the standard cells are given apart
set macro_leakage 0.0
foreach macro [get_cells -filter "ref_name == [file rootname [file tail $macro_lib]]" *] {
  set macro_leakage [expr {$macro_leakage + [lindex [sta::instance_power $macro [sta::cmd_scene]] 2]}]
}
set cell_leakage [expr {$leakage - $macro_leakage}]

set out [open $report w]
puts $out "layout    $::env(LEAKAGE_DEF)"
puts $out "corner    $corner"
puts $out "activity  0.1 a clk period on every net, duty 0.5, clocks propagated"
puts $out [format "%-13s %10s" power mW]
foreach {name value} [list internal $internal switching $switching leakage $leakage total $total \
                          cell_leakage $cell_leakage sram_leakage $macro_leakage] {
  puts $out [format "%-13s %10.4f" $name [expr {$value * 1e3}]]
}
close $out
