set step $::env(LIBCHECK_STEP)

# port budgets of the functional mode, the files of the settings' func_sdc in turn, without the lines that match a
# pattern of drop
proc write_budgets {file drop} {
  set lines {}
  foreach sdc $::func_sdc {
    set source [open $sdc]
    lappend lines {*}[split [read $source] \n]
    close $source
  }
  foreach pattern $drop {
    set lines [lsearch -all -inline -not -regexp $lines $pattern]
  }
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
}

# figures of one port in ps against each clock, the worst over all endpoints it reaches or all paths that reach it
# setup and hold of an input are taken at the capture clock pin less that pin's latency, as a setup or hold arc is,
# and the clock-to-output of an output from the launching edge at the clock port
proc port_figures {port direction} {
  set figures {}
  set bounded 0
  foreach transition {rise fall} {
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -${transition}_from $port -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -${transition}_to $port -path_delay $side \
          -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint]
      }
      foreach end $ends {
        if {[$end is_path_delay]} {
          set bounded 1
          continue
        }
        set path [$end path]
        set start [$path start_path]
        # the launching clock and edge are read from the path's tag, as the Tcl interface has no other way to them
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} {
          error "unparsed path tag at [get_full_name [$end pin]]: [$path tag]"
        }
        set arrival [$end data_arrival_time]
        set delay [expr {$arrival - [$start arrival]}]
        if {$direction eq "input" && [$end is_check]} {
          set clock [get_name [$end target_clk]]
          if {$side eq "max"} {
            set kind setup_$transition
            set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
          } else {
            set kind hold_$transition
            set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
          }
        } elseif {$direction eq "input" && [$end is_output_delay]} {
          set kind through_${side}_$transition
          set value $delay
        } elseif {$direction eq "output" && ![[$start pin] is_top_level_port]} {
          set kind out_${side}_$transition
          set value [expr {$arrival - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
        } else {
          continue
        }
        set value [sta::time_sta_ui $value]
        set key [list $kind $clock]
        if {![dict exists $figures $key]} {
          dict set figures $key $value
        } elseif {$side eq "max" || [string match hold_* $kind]} {
          dict set figures $key [expr {max($value, [dict get $figures $key])}]
        } else {
          dict set figures $key [expr {min($value, [dict get $figures $key])}]
        }
      }
    }
  }
  return [list $figures $bounded]
}

# why a port has no figure
proc explain_port {port direction} {
  set pin [sta::get_port_pin [get_ports $port]]
  set case [sta::pin_case_logic_value $pin]
  if {$case in {0 1}} {
    return "is held at $case by set_case_analysis"
  }
  set term [$pin term]
  set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  if {$net eq "NULL"} {
    return "is not connected"
  }
  if {$direction eq "input"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    return [expr {[llength $loads] ? "reaches no timed endpoint" : "drives no cell"}]
  }

  # walk back through buffers and inverters to a cell without inputs
  for {set depth 0} {$depth < 8} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return "has [llength $drivers] drivers and no timed path"
    }
    set instance [[lindex $drivers 0] instance]
    set cell [get_lib_cells -quiet -of_objects $instance]
    set inputs [get_pins -quiet -of_objects $instance -filter "direction == input"]
    if {![llength $inputs]} {
      return "is a constant from [get_property $instance ref_name]"
    }
    if {[llength $inputs] != 1 || $cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return "is driven by [get_property $instance ref_name] and has no timed path"
    }
    set net [[lindex $inputs 0] net]
  }
  return "is driven through more than 8 buffers and has no timed path"
}

# every port apart from the clocks, one line each, then its figures or the reason that it has none
proc write_figures {file header} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file.part w]
  puts $out $header
  foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
    foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
      if {$port in $clock_ports} {
        puts $out [list port $port $direction clock]
        continue
      }
      lassign [port_figures [get_ports $port] $direction] figures bounded
      puts $out [list port $port $direction [expr {$bounded ? "bounded" : "timed"}]]
      dict for {key value} $figures {
        puts $out [list figure $port {*}$key [format %.2f $value]]
      }
      if {![dict size $figures] && !$bounded} {
        puts $out [list idle $port [explain_port $port $direction]]
      }
    }
  }
  close $out
  file rename -force $file.part $file
}

# view in a wrapper
# the wrapper has the block's ports, so the budgets apply unchanged. The derates are kept because the view's
# clock-to-output arcs carry none, and the parent derates the block as it does its own cells. The exceptions on inner
# pins and cells are dropped, since the view hides those objects.
if {$step eq "view"} {
  source flow/settings.tcl
  set view_file $::env(LIBCHECK_VIEW)
  set figures_file $::env(LIBCHECK_FIGURES)
  set work_dir [file dirname $figures_file]
  set name [file rootname [file tail $figures_file]]
  file mkdir $work_dir
  read_liberty $view_file
  set library [get_name [lindex [get_libs *] 0]]

  set ports {}
  set declarations {}
  set connections {}
  foreach lib_port [get_lib_pins $library/rubicon_rot/*] {
    if {[$lib_port is_bus_bit]} continue
    set port [get_name $lib_port]
    set range ""
    if {[$lib_port is_bus]} {
      set indices [lmap bit [get_lib_pins $library/rubicon_rot/$port\[*\]] {
        regsub {.*\[(\d+)\]$} [get_name $bit] {\1}
      }]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend ports $port
    lappend declarations "  [get_property $lib_port direction] $range$port;"
    lappend connections ".$port\($port\)"
  }
  set wrapper $work_dir/${name}_wrapper.v
  set out [open $wrapper w]
  puts $out "module rubicon_rot_wrapper ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out "  rubicon_rot u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design rubicon_rot_wrapper

  set budgets $work_dir/${name}_budgets.sdc
  write_budgets $budgets {{^\s*set_driving_cell\s} {get_pins|get_cells|get_lib_cells}}
  set ::clock_tree_built 1
  read_sdc $budgets
  set_propagated_clock [all_clocks]
  write_figures $figures_file [list view $library [file normalize $view_file]]
  exit 0
}

# flat timing of the routed database, with the constraints that the views were written from
if {$step eq "flat"} {
  source flow/settings.tcl
  source flow/corners.tcl
  set corner $::env(LIBCHECK_CORNER)
  set figures_file $::env(LIBCHECK_FIGURES)
  set work_dir [file dirname $figures_file]
  file mkdir $work_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  read_def $::env(LIBCHECK_DEF)

  set budgets $work_dir/[file rootname [file tail $figures_file]]_budgets.sdc
  write_budgets $budgets {{^\s*set_driving_cell\s}}
  set ::clock_tree_built 1
  read_sdc $budgets
  set_propagated_clock [all_clocks]
  read_spef $::env(LIBCHECK_SPEF)
  write_figures $figures_file [list flat $corner [file normalize $::env(LIBCHECK_DEF)]]
  exit 0
}

if {$step ne "compare"} {
  error "LIBCHECK_STEP is $step, not view, flat or compare"
}

# comparison
# the view is optimistic where it promises more than flat timing gives: a smaller setup, hold or late clock-to-output,
# or a larger early clock-to-output
set work_dir $::env(LIBCHECK_DIR)
set corners $::env(LIBCHECK_CORNERS)
set optimism_limit $::env(LIBCHECK_OPTIMISM)
set pessimism_limit $::env(LIBCHECK_PESSIMISM)
set failures {}

proc read_figures {file} {
  upvar failures failures
  set table [dict create header {} ports {}]
  if {![file readable $file]} {
    lappend failures "$file: missing"
    return $table
  }
  set source [open $file]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {[catch {llength $line} words]} {
      set words 0
    }
    set word [expr {$words ? [lindex $line 0] : ""}]
    set port [expr {$words > 1 ? [lindex $line 1] : ""}]
    if {$word in {view flat} && $number == 1 && $words == 3} {
      dict set table header $line
    } elseif {$word eq "port" && $words == 4 && [lindex $line 3] in {timed bounded clock}} {
      dict set table ports $port [dict create direction [lindex $line 2] status [lindex $line 3] figures {} reason ""]
    } elseif {$word eq "figure" && $words == 5 && [string is double -strict [lindex $line 4]]
        && [dict exists $table ports $port]} {
      dict set table ports $port figures [lrange $line 2 3] [lindex $line 4]
    } elseif {$word eq "idle" && $words == 3 && [dict exists $table ports $port]} {
      dict set table ports $port reason [lindex $line 2]
    } else {
      lappend failures "$file line $number: unparsed: $line"
    }
  }
  close $source
  if {![llength [dict get $table header]]} {
    lappend failures "$file: no header line"
  }
  if {![dict size [dict get $table ports]]} {
    lappend failures "$file: no port"
  }
  return $table
}

proc by_size {a b} {
  expr {abs([lindex $a end]) < abs([lindex $b end]) ? -1 : abs([lindex $a end]) > abs([lindex $b end])}
}

set report [open $::env(LIBCHECK_REPORT) w]
set worst {}
foreach corner $corners {
  set view [read_figures $work_dir/view_$corner.txt]
  set flat [read_figures $work_dir/flat_$corner.txt]
  lassign [dict get $view header] - library view_file
  lassign [dict get $flat header] - flat_corner def_file
  if {$library ne "" && $library ne "rubicon_rot_$corner"} {
    lappend failures "$corner: the view is library $library, not rubicon_rot_$corner"
  }
  if {$flat_corner ne "" && $flat_corner ne $corner} {
    lappend failures "$corner: flat timing was run at corner $flat_corner"
  }
  puts $report "corner $corner"
  puts $report "view $view_file"
  puts $report "flat timing $def_file"
  puts $report ""

  # port by port
  set rows {}
  set skipped {}
  set view_ports [dict get $view ports]
  set flat_ports [dict get $flat ports]
  if {![dict size $view_ports] || ![dict size $flat_ports]} {
    puts $report "no comparison, for want of figures\n"
    continue
  }
  foreach port [lsort -dictionary -unique [concat [dict keys $view_ports] [dict keys $flat_ports]]] {
    if {![dict exists $view_ports $port]} {
      lappend failures "$corner $port: missing from the view"
      continue
    }
    if {![dict exists $flat_ports $port]} {
      lappend failures "$corner $port: missing from flat timing"
      continue
    }
    set in_view [dict get $view_ports $port]
    set in_flat [dict get $flat_ports $port]
    foreach field {direction status} {
      if {[dict get $in_view $field] ne [dict get $in_flat $field]} {
        lappend failures "$corner $port: [dict get $in_view $field] in the view, [dict get $in_flat $field] in flat timing"
      }
    }
    set view_figures [dict get $in_view figures]
    set flat_figures [dict get $in_flat figures]
    switch [dict get $in_flat status] {
      clock {
        lappend skipped $port "clock input; the view's minimum period, pulse width and clock tree arcs are not compared"
        continue
      }
      bounded {
        lappend skipped $port "bounded by set_max_delay in the constraints, not timed against the clock, so the view's setup arc is not compared"
      }
    }
    if {![dict size $view_figures] && ![dict size $flat_figures]} {
      if {[dict get $in_flat status] eq "timed"} {
        lappend skipped $port "no arc in the view, and in flat timing the port [dict get $in_flat reason]"
      }
      continue
    }
    foreach key [lsort -unique [concat [dict keys $view_figures] [dict keys $flat_figures]]] {
      lassign $key kind clock
      set name "$corner $port $kind ($clock)"
      if {![dict exists $view_figures $key]} {
        lappend failures [format "%s: no arc in the view, flat %.2f ps" $name [dict get $flat_figures $key]]
        continue
      }
      if {![dict exists $flat_figures $key]} {
        lappend failures [format "%s: no path in flat timing, view %.2f ps" $name [dict get $view_figures $key]]
        continue
      }
      set view_value [dict get $view_figures $key]
      set flat_value [dict get $flat_figures $key]
      set difference [expr {$view_value - $flat_value}]
      set family [regsub {_(rise|fall)$} $kind {}]
      set optimism [expr {$family in {out_min through_min} ? $difference : -$difference}]
      set values [format "view %.2f ps, flat %.2f ps, difference %+.2f ps" $view_value $flat_value $difference]
      if {$optimism > $optimism_limit} {
        lappend failures "$name: $values, optimistic by more than $optimism_limit ps"
      } elseif {-$optimism > $pessimism_limit} {
        lappend failures "$name: $values, pessimistic by more than $pessimism_limit ps"
      }
      foreach {side amount} [list optimistic $optimism pessimistic [expr {-$optimism}]] {
        set slot [list $corner $family $side]
        if {![dict exists $worst $slot] || $amount > [lindex [dict get $worst $slot] 0]} {
          dict set worst $slot [list $amount $port]
        }
      }
      lappend rows [list [regsub {\[\d+\]$} $port {}] $family $clock $port $kind $view_value $flat_value $difference]
    }
  }

  # largest difference of each port group and figure
  puts $report [format "%-15s %-8s %-9s %-21s %9s %9s %9s %5s" \
    group figure clock "largest at" view_ps flat_ps diff_ps ports]
  set groups {}
  foreach row $rows {
    dict lappend groups [lrange $row 0 2] $row
  }
  foreach key [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $key]
    lassign [lindex [lsort -command by_size -decreasing $members] 0] group family clock port kind view_value flat_value difference
    set transition [regsub {.*_} $kind {}]
    set place [expr {$port eq $group ? $transition : "$port $transition"}]
    set count [llength [lsort -unique [lmap member $members { lindex $member 3 }]]]
    puts $report [format "%-15s %-8s %-9s %-21s %9.2f %9.2f %+9.2f %5d" \
      $group $family $clock $place $view_value $flat_value $difference $count]
  }
  puts $report ""
  puts $report "not compared"
  foreach {port reason} $skipped {
    puts $report "  $port: $reason"
  }
  puts $report ""
}

# summary and verdict
puts $report "largest difference of the view from flat timing, in ps"
puts $report [string trimright [format "%-7s %-11s %10s %-18s %11s" corner figure optimistic "" pessimistic]]
foreach corner $corners {
  foreach family {setup hold out_max out_min through_max through_min} {
    if {![dict exists $worst [list $corner $family optimistic]]} continue
    set row [list $corner $family]
    foreach side {optimistic pessimistic} {
      lassign [dict get $worst [list $corner $family $side]] amount port
      lappend row [format %.2f [expr {max(0.0, $amount)}]] [expr {$amount > 0 ? $port : ""}]
    }
    puts $report [string trimright [format "%-7s %-11s %10s %-18s %11s %s" {*}$row]]
  }
}
puts $report "limits: optimistic $optimism_limit ps, pessimistic $pessimism_limit ps"
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $report

set text [open $::env(LIBCHECK_REPORT)]
puts -nonewline [read $text]
close $text
exit [expr {[llength $failures] ? 1 : 0}]
