source flow/settings.tcl
source flow/corners.tcl
set def_file $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
file mkdir [file dirname $report_file]

# skew budget of each clock, as a share of its period
set skew_budget_share 0.05

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_def $def_file

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set failures {}
set report [open $report_file w]
puts $report "clock tree of $def_file at $corner"

# tree structure
# the port net of a built tree drives clock buffers or inverters alone
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "$clock: no such port or net"
    continue
  }
  set unbuffered {}
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      lappend unbuffered [[$iterm getInst] getName]
    }
  }
  if {[llength $unbuffered]} {
    lappend failures "$clock: the port drives [llength $unbuffered] cells with no clock tree between, [lindex [lsort $unbuffered] 0] among them"
  }
}

# parasitics
# a layout without wires is measured on placement estimates, and the report says so
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_file [file rootname $report_file].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts $report "no routed wires: latencies are placement estimates"
}

# insertion delay and skew
# each register's latency is taken midway between its early and late arrival, the macros are counted apart
puts $report [format "%-10s %6s %9s %9s %9s %9s %9s %10s" clock sinks min_ps mean_ps max_ps skew_ps budget_ps slew_max_ps]
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set budget [expr {$skew_budget_share * $period}]
  set latencies {}
  set macro_latencies {}
  set slew_max 0.0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      lappend failures "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    set latency [expr {($early + $late) / 2.0}]
    set slew_max [expr {max($slew_max, [get_property $pin slew_max_rise])}]
    if {[get_property [$pin instance] ref_name] eq $macro_master} {
      lappend macro_latencies $latency
    } else {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    lappend failures "$clock: reaches no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$high - $low}]
  puts $report [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %10.1f" \
    $clock [llength $latencies] $low $mean $high $skew $budget $slew_max]
  if {$low <= 0.0} {
    lappend failures "$clock: a register is clocked with no insertion delay, so the clock is still ideal"
  }
  if {$skew > $budget} {
    lappend failures [format "%s: skew %.1f ps over the budget of %.1f ps" $clock $skew $budget]
  }
  if {[llength $macro_latencies]} {
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_latencies] / [llength $macro_latencies]}]
    puts $report [format "%-10s %6d SRAM clock pins, mean %.1f ps, %.1f ps ahead of the registers" \
      $clock [llength $macro_latencies] $macro_mean [expr {$mean - $macro_mean}]]
  }
}

foreach failure $failures {
  puts $report "FAIL: $failure"
}
close $report
set text [open $report_file]
puts [read $text]
close $text
if {[llength $failures]} {
  exit 1
}
