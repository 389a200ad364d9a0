source flow/settings.tcl
source flow/corners.tcl
set flow_dir $::env(FLOW_DIR)
set start_dir [expr {[info exists ::env(RECOVER_FROM)] ? $::env(RECOVER_FROM) : $flow_dir}]
set step $::env(RECOVER_STEP)
set report_dir $flow_dir/reports/recover
file mkdir $report_dir

# margins on the script's slack, from the grade's settings unless a fault run sets its own
set setup_margin [expr {[info exists ::env(RECOVER_SETUP_MARGIN)] ? $::env(RECOVER_SETUP_MARGIN) : $recover_setup_margin}]
set hold_margin [expr {[info exists ::env(RECOVER_HOLD_MARGIN)] ? $::env(RECOVER_HOLD_MARGIN) : $recover_hold_margin}]

# a net of at least this span in um counts as a long wire, about the width of a tile buffer
set long_wire_um 40.0

proc is_physical {master} {
  global tap_master
  expr {$master eq $tap_master || [regexp {^(FILLER|DECAP)} $master]}
}

proc setup_slack {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]
}

proc hold_slack {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc margins_met {} {
  global setup_margin hold_margin start_limits
  expr {[setup_slack] >= $setup_margin && [hold_slack] >= $hold_margin && [limit_violations] <= $start_limits}
}

proc read_timing {db spef sdc_files} {
  read_corners {SS FF}
  read_db $db
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  format "%-22s setup SS %7.1f ps  hold FF %7.1f ps  limit violations %d" $label [setup_slack] [hold_slack] [limit_violations]
}

# swaps are kept as lines of instance, start master and RVT master
proc read_swaps {file} {
  set swaps {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line name from to
    dict set swaps $name [list $from $to]
  }
  close $in
  return $swaps
}

proc write_swaps {file swaps} {
  set out [open $file w]
  dict for {name masters} $swaps {
    puts $out [list $name {*}$masters]
  }
  close $out
}

proc set_master {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

switch $step {
  swap {
    read_timing $start_dir/final.odb $start_dir/final.spef $func_sdc
    set block [ord::get_db_block]
    set db [ord::get_db]
    set start_limits [limit_violations]
    set start_line [slack_line "start (func)"]
    puts "recover: $start_line"
    if {![margins_met]} {
      puts "recover: FAIL: the start layout misses the margins of $setup_margin ps setup and $hold_margin ps hold"
      exit 1
    }

    # cells of the clock network drive a clock net or are clock gates
    set clock_cells [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set clock_cells [[$iterm getInst] getName] 1
        }
      }
    }
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set clock_cells [$inst getName] 1
      }
    }

    # an RVT master serves only with the same size, pins and metal obstructions, so that no wire needs to change
    # the implant obstructions differ by flavor and are left out
    proc master_shape {master} {
      set shape [list [$master getWidth] [$master getHeight]]
      foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        lappend shape [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
      }
      set obstructions {}
      foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
          continue
        }
        lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend shape [lsort $obstructions]
      return [lsort $shape]
    }

    set rvt_of [dict create]
    set no_rvt [dict create]
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
        continue
      }
      if {[$master isBlock] || [is_physical $name] || [dict exists $clock_cells [$inst getName]]} {
        continue
      }
      if {![dict exists $rvt_of $name]} {
        set rvt [$db findMaster ${stem}R]
        if {$rvt eq "NULL" || [get_lib_cells -quiet */${stem}R] eq "" || [master_shape $rvt] ne [master_shape $master]} {
          dict set rvt_of $name ""
        } else {
          dict set rvt_of $name ${stem}R
        }
      }
      if {[dict get $rvt_of $name] eq ""} {
        dict incr no_rvt $name
        continue
      }
      lappend candidates [$inst getName]
    }
    puts "recover: [llength $candidates] candidates, [dict size $clock_cells] clock network cells left alone"
    dict for {name count} $no_rvt {
      puts "recover: no RVT twin of the same shape for $name ($count cells)"
    }

    # worst setup slack through each candidate
    set slack_of [dict create]
    set cell_of [dict create]
    foreach name $candidates {
      dict set slack_of $name {}
    }
    foreach cell [get_cells *] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $slack_of $name]} {
        dict set cell_of $name $cell
      }
    }
    proc cell_slack {cell} {
      set worst 1e30
      foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
      return $worst
    }
    foreach name $candidates {
      dict set slack_of $name [cell_slack [dict get $cell_of $name]]
    }
    set order [lsort -real -decreasing -index 1 [lmap name $candidates { list $name [dict get $slack_of $name] }]]

    # batches in order of slack, doubled after each batch that keeps the margins and halved after each that breaks them
    # a single cell that breaks them stays as it is
    set swaps [dict create]
    set refused [dict create]
    set batch 2048
    set trials 0
    set position 0
    set count [llength $order]
    while {$position < $count} {
      # a cell already near the margin can only get slower, so it is refused untried
      set names {}
      set next $position
      while {$next < $count && [llength $names] < $batch} {
        set name [lindex $order $next 0]
        incr next
        if {[dict exists $refused $name]} {
          continue
        }
        if {[cell_slack [dict get $cell_of $name]] < $setup_margin + 2.0} {
          dict set refused $name 1
          continue
        }
        lappend names $name
      }
      if {[llength $names] == 0} {
        set position $next
        continue
      }

      foreach name $names {
        set inst [$block findInst $name]
        set from [[$inst getMaster] getName]
        $inst swapMaster [$db findMaster [dict get $rvt_of $from]]
        dict set swaps $name [list $from [dict get $rvt_of $from]]
      }
      incr trials
      if {$trials % 50 == 0} {
        puts "recover: trial $trials, cell $position of $count, [dict size $swaps] swapped"
      }
      if {[margins_met]} {
        set position $next
        set batch [expr {min(2 * $batch, 4096)}]
        continue
      }

      foreach name $names {
        set_master $name [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
      }
      if {[llength $names] == 1} {
        dict set refused $names 1
        set position $next
        set batch 2
      } else {
        set batch [expr {max([llength $names] / 2, 1)}]
      }
    }
    puts "recover: [dict size $swaps] cells to RVT, [dict size $refused] refused, $trials timing trials"
    puts "recover: [slack_line {after swaps (func)}]"

    write_swaps $report_dir/swaps_func.txt $swaps
    set out [open $report_dir/recover_func.rpt w]
    puts $out "margins: setup $setup_margin ps, hold $hold_margin ps"
    puts $out $start_line
    puts $out [slack_line "after swaps (func)"]
    puts $out "cells to RVT: [dict size $swaps] of [llength $candidates] candidates, [dict size $refused] refused, $trials trials"
    close $out
    write_db $flow_dir/recover_func.odb
  }

  shift {
    # shift mode on its own, since a session keeps the constraints of one mode
    read_timing $flow_dir/recover_func.odb $start_dir/final.spef $shift_sdc
    set swaps [read_swaps $report_dir/swaps_func.txt]
    set start_limits 0
    set taken_back {}
    for {set round 1} {![margins_met]} {incr round} {
      if {$round > 20} {
        puts "recover: FAIL: shift mode still misses the margins after 20 rounds: [slack_line shift]"
        exit 1
      }
      # every swapped cell on a path that misses is put back
      set paths [concat \
        [find_timing_paths -path_delay max -scenes SS -slack_max $setup_margin -group_path_count 1000] \
        [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 1000]]
      set back 0
      foreach path $paths {
        foreach pin [get_property $path points] {
          set name [[sta::sta_to_db_inst [get_property [get_property $pin pin] instance]] getName]
          if {[dict exists $swaps $name]} {
            set_master $name [lindex [dict get $swaps $name] 0]
            dict unset swaps $name
            lappend taken_back $name
            incr back
          }
        }
      }
      if {$back == 0} {
        puts "recover: FAIL: shift mode misses the margins on paths with no swapped cell: [slack_line shift]"
        exit 1
      }
    }
    puts "recover: [slack_line {after swaps (shift)}], [llength $taken_back] cells taken back"
    write_swaps $report_dir/swaps.txt $swaps
    set out [open $report_dir/recover_shift.rpt w]
    puts $out [slack_line "after swaps (shift)"]
    puts $out "taken back for shift mode: [llength $taken_back]"
    foreach name $taken_back {
      puts $out "  $name"
    }
    close $out

    # final views, the DEF and the netlist before extraction as in the final stage
    write_db $flow_dir/recover.odb
    write_def $flow_dir/recover.def
    set filler_cells [concat [lmap flavor $vt_flavors { string cat FILLER_ASAP7_75t_$flavor }] \
      [lmap flavor $vt_flavors { string cat FILLERxp5_ASAP7_75t_$flavor }]]
    write_verilog -remove_cells [concat $tap_master $filler_cells] $flow_dir/recover.v
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/recover.spef
  }

  report {
    read_timing $flow_dir/recover.odb $flow_dir/recover.spef $func_sdc
    set block [ord::get_db_block]
    set swaps [read_swaps $report_dir/swaps.txt]
    set start_limits 0
    set met [margins_met]
    set end_line [slack_line "recovered (func)"]
    puts "recover: $end_line"
    report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/recover_setup.rpt
    report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $report_dir/recover_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/recover_electrical.rpt
    report_corner_slack $report_dir/recover_summary.rpt {SS FF}

    # classes that the known risks name, each cell in the first that takes it
    set long_drivers [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] < 2} {
        continue
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
      if {$span < $long_wire_um} {
        continue
      }
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] || [regexp {^(rebuffer|split|wire|max_length|max_cap)[0-9]} $name]} {
          dict set long_drivers $name 1
        }
      }
    }
    proc cell_class {name} {
      upvar long_drivers long_drivers
      if {[regexp {^u_engine\.u_(forward|inverse)\..*\.u_line\.} $name]} {
        return delay_line
      }
      if {[regexp {^u_(buf_(in_a|in_b|int_1|int_2)|command_[a-z]+|result_[a-z]+|read_[a-z]+)\.} $name]} {
        return buffer_transport
      }
      if {[dict exists $long_drivers $name]} {
        return long_wire
      }
      return other
    }
    set classes {delay_line buffer_transport long_wire other}
    foreach class $classes {
      foreach when {before after} {
        foreach flavor {RVT LVT SLVT} {
          dict set tally $class $when $flavor 0
        }
      }
      dict set tally $class moved 0
    }
    set flavor_of {R RVT L LVT SL SLVT}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> after] || [is_physical $master]} {
        continue
      }
      set name [$inst getName]
      set class [cell_class $name]
      set before $after
      if {[dict exists $swaps $name]} {
        regexp {_ASAP7_75t_(R|L|SL)$} [lindex [dict get $swaps $name] 0] -> before
        dict set tally $class moved [expr {[dict get $tally $class moved] + 1}]
      }
      dict set tally $class before [dict get $flavor_of $before] [expr {[dict get $tally $class before [dict get $flavor_of $before]] + 1}]
      dict set tally $class after [dict get $flavor_of $after] [expr {[dict get $tally $class after [dict get $flavor_of $after]] + 1}]
    }
    set out [open $report_dir/recover_classes.rpt w]
    puts $out "long wires: nets whose pins span at least $long_wire_um um (half perimeter), their drivers and the repair buffers on them"
    puts $out [format "%-17s %7s   %-23s   %7s   %-23s" "" "" "before" "" "after"]
    puts $out [format "%-17s %7s   %7s %7s %7s   %7s   %7s %7s %7s" class cells RVT LVT SLVT moved RVT LVT SLVT]
    foreach class $classes {
      set cells 0
      foreach flavor {RVT LVT SLVT} {
        incr cells [dict get $tally $class before $flavor]
      }
      puts $out [format "%-17s %7d   %7d %7d %7d   %7d   %7d %7d %7d" $class $cells \
        {*}[lmap flavor {RVT LVT SLVT} { dict get $tally $class before $flavor }] [dict get $tally $class moved] \
        {*}[lmap flavor {RVT LVT SLVT} { dict get $tally $class after $flavor }]]
    }
    close $out

    if {!$met} {
      puts "recover: FAIL: the recovered layout misses the margins: $end_line"
      exit 1
    }
  }

  correlate {
    # the start layout's slack at each endpoint as this stage reads it, setup at SS and hold at FF, to be set
    # against sign-off's own table of the same layout
    read_timing $start_dir/final.odb $start_dir/final.spef $func_sdc
    set out [open $report_dir/stage_slack.tsv w]
    foreach {check delay scene limit} {setup max SS 300.0 hold min FF 100.0} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -slack_max $limit -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $paths {
        set pin [get_property $path endpoint]
        puts $out [join [list $check [get_full_name $pin] [format %.2f [get_property $path slack]]] \t]
      }
      puts "recover: $check: [llength $paths] endpoints under $limit ps at $scene"
    }
    close $out
  }
}
