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
foreach sdc $func_sdc {
  read_sdc $sdc
}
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
  set group_latencies [dict create]
  set group_macro_latencies [dict create]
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
    set group [lindex [split [get_full_name [$pin instance]] .] 0]
    if {[get_property [$pin instance] ref_name] eq $macro_master} {
      lappend macro_latencies $latency
      dict lappend group_macro_latencies $clock,$group $latency
    } else {
      lappend latencies $latency
      dict lappend group_latencies $clock,$group $latency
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

  # each buffer's SRAMs against its own registers
  dict for {key values} $group_macro_latencies {
    if {![dict exists $group_latencies $key]} continue
    set own [dict get $group_latencies $key]
    set macro_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    puts $report [format "%-10s %-12s %d SRAM clock pins, mean %.1f ps, %.1f ps ahead of its %d registers" \
      $clock [lindex [split $key ,] 1] [llength $values] $macro_mean [expr {$own_mean - $macro_mean}] [llength $own]]
  }
}

# SRAM inputs behind a hold buffer
# a pin counts when a buffer named by hold repair stands anywhere on the chain of buffers and inverters before it
set held_pins 0
set held_nets [dict create]
set driven_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set held 0
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
      if {[string match hold* [$driver getName]]} {
        set held 1
        if {$depth == 0} {
          dict set driven_nets [$net getName] 1
        }
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$held} {
      incr held_pins
      dict set held_nets [[$iterm getNet] getName] 1
    }
  }
}
puts $report "SRAM input nets driven by a hold buffer: [dict size $driven_nets]"
puts $report "SRAM input pins with a hold buffer on the buffers and inverters before them: $held_pins on [dict size $held_nets] nets"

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
