source flow/settings.tcl

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# libraries
read_liberty -dont_use $dont_use_cells {*}$slow_libs $macro_lib
read_lef $tech_lef {*}$cell_lefs $macro_lef
set_thread_count $::env(THREADS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
read_rtl -top $top -include rtl {*}$::env(RTL_FILES)

# registers stay as written so that the RTL check and the scan swap can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the count of cells per unit comes from a second build, in which logic is optimised across module borders and then
# grouped back into its modules, so that every cell name carries its unit; the flat build stays the netlist of the flow
set count_units [expr {[info exists ::env(COUNT_UNITS)] && $::env(COUNT_UNITS)}]
if {$count_units} {
  set_keep_hierarchy -all -across
}

# the mode's constraint files, those that every later stage reads (the settings' func_sdc, with the grade's own)
set sdc_read [open $out_dir/[expr {$count_units ? "units_sdc_read.txt" : "sdc_read.txt"}] w]
foreach sdc $func_sdc {
  read_sdc -read_dir /opt/signoff $sdc
  puts $sdc_read $sdc
}
close $sdc_read

synthesize -stages $out_dir/[expr {$count_units ? "units_stages" : "stages"}]

if {$count_units} {
  set netlist_file $out_dir/units.v
  write_netlist -flat -paths $netlist_file
} else {
  set netlist_file $out_dir/$top.v
  report_results > $out_dir/results.txt
  report_checks -path_count 20 > $out_dir/paths.txt
  report_cell_usage -flat > $out_dir/cells.txt
  write_netlist $netlist_file
}

# cells by unit and by threshold flavor
set units [dict create]
set levels [dict create]
set flavors [dict create]
set total 0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  if {$cell eq "module"} continue
  set path [split $name /.]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  set level [expr {[llength $path] > 2 ? [join [lrange $path 0 1] .] : $unit}]
  dict incr units $unit
  dict incr levels $level
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavor]} {
    dict incr flavors $flavor
  }
  incr total
}
close $netlist

if {$count_units} {
  set report [open $out_dir/units.txt w]
  puts $report [format "%-48s %8s" unit cells]
  foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-48s %8d" $unit [dict get $units $unit]]
  }
  puts $report [format "%-48s %8d" total $total]
  puts $report ""
  puts $report [format "%-48s %8s" "unit and first level" cells]
  foreach level [lsort [dict keys $levels]] {
    puts $report [format "%-48s %8d" $level [dict get $levels $level]]
  }
  close $report
} else {
  set report [open $out_dir/flavors.txt w]
  foreach flavor [lsort [dict keys $flavors]] {
    set count [dict get $flavors $flavor]
    puts $report [format "%-6s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  }
  puts $report [format "%-6s %8d" total $total]
  close $report
}
