source flow/settings.tcl
source flow/corners.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_corners {SS FF}
read_db $flow_dir/place_detail.odb
foreach sdc $func_sdc {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform prices clock wires at 51 ohm/um, three times the M4 to M7 layers that the tree is routed on
set_wire_rc -clock -layer M5

# SRAM clock pins
# the macros' 50 ps input hold is met by skew, so their clock pins are taken off the tree here and hung on an
# earlier branch than their own registers once the tree is built
# where a macro is clocked through a gate of its own, the gate's clock pin is hung in its place
set block [ord::get_db_block]
set sram_pins [dict create]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set buffer [lindex [split [$inst getName] .] 0]
  set pin [$inst findITerm clk]
  foreach iterm [[$pin getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
      set pin [$driver findITerm CLK]
      if {[info exists sram_gate_cell]} {
        $driver swapMaster [[ord::get_db] findMaster $sram_gate_cell]
      }

      # the gate goes into the channel beside the macro's clock pin, on the sites just past the macro's halo and in
      # the row below the pin, and stays there while the cells around it are legalised
      lassign [[$inst findITerm clk] getAvgXY] found x y
      set box [$inst getBBox]
      set master [$driver getMaster]
      set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
      set row_height [$master getHeight]
      set halo [ord::microns_to_dbu $macro_halo]
      if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set gate_x [expr {int(ceil(double([$box xMax] + $halo) / $site_width)) * $site_width}]
      } else {
        set gate_x [expr {int(floor(double([$box xMin] - $halo - [$master getWidth]) / $site_width)) * $site_width}]
      }
      set gate_y [expr {int(floor(double($y) / $row_height)) * $row_height - $row_height}]
      foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $gate_y} {
          $driver setOrient [$row getOrient]
        }
      }
      $driver setLocation $gate_x $gate_y
      $driver setPlacementStatus LOCKED
      lappend sram_gates $driver
    }
  }
  dict lappend sram_pins $buffer $pin
  $pin disconnect
}

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -apply_ndr half

# a clock with few registers can be left without any tree, so a port that still drives registers gets one buffer
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr bare
    }
  }
  if {$bare > 0} {
    puts "$clock drives $bare pins with no tree, buffered"
    insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$net getName]] \
      -buffer_name ${clock}_root_clkbuf -net_name ${clock}_root
  }
}

# SRAM clock branches
# the two SRAMs of a buffer get a clock buffer of their own on the net three levels above the leaves that clock most
# of the buffer's registers, which puts them 30 to 55 ps ahead of those registers with a sharp edge
# only the ungated part of the tree is searched, since the capture registers sit behind a clock gate that must not
# stop the SRAMs
if {![info exists sram_clock_buffer]} {
  set sram_clock_buffer BUFx12_ASAP7_75t_R
}
if {![info exists sram_clock_levels]} {
  set sram_clock_levels 3
}

proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
      return [[$inst findITerm A] getNet]
    }
  }
  return NULL
}

# point a fraction of the way from one point to another (in um); a point over a macro or its halo is moved along x
# to that macro's edge on the side of the first point, since only the channels and the core between the macros
# hold cells
proc sram_buffer_along {from to fraction} {
  global macro_master macro_halo
  lassign $from x0 y0
  lassign $to x1 y1
  set x [expr {$x0 + $fraction * ($x1 - $x0)}]
  set y [expr {$y0 + $fraction * ($y1 - $y0)}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
  }
  # a move can land on the next macro's halo, so the search repeats until the point is clear
  for {set round 0} {$round < [llength $boxes]} {incr round} {
    set moved 0
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set x [expr {$x0 < $x ? $left - 1.0 : $right + 1.0}]
        set moved 1
      }
    }
    if {!$moved} break
  }
  return [list $x $y]
}

set ungated [dict create]
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  dict set ungated [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

dict for {buffer pins} $sram_pins {
  set votes [dict create]
  foreach register [$block getInsts] {
    if {![string match "$buffer.*" [$register getName]]} continue
    if {![string match SDF* [[$register getMaster] getName]]} continue
    set net [[$register findITerm CLK] getNet]
    for {set level 0} {$level < $sram_clock_levels && $net ne "NULL"} {incr level} {
      set net [parent_net $net]
    }
    if {$net ne "NULL" && [dict exists $ungated [$net getName]]} {
      dict incr votes [$net getName]
    }
  }
  if {[dict size $votes] == 0} {
    error "no ungated clock branch found for the SRAMs of $buffer"
  }
  set branch [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]

  set names {}
  set xs {}
  set ys {}
  foreach pin $pins {
    $pin connect [$block findNet $branch]
    lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]]
  if {[info exists sram_clock_buffer_at] && $sram_clock_buffer_at ne "pins"} {
    foreach iterm [[$block findNet $branch] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set driver [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
    if {$sram_clock_buffer_at eq "driver"} {
      set location $driver
    } else {
      # a fraction of the way from the branch's driver to its loads: the buffer then splits the long wire to the
      # channel, and the buffers of the four branches stand apart along their own routes rather than at the root
      set location [sram_buffer_along $driver $location $sram_clock_buffer_at]
    }
  }
  if {$sram_clock_buffer ne ""} {
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $names] -location $location \
      -buffer_name ${buffer}_sram_clkbuf -net_name ${buffer}_sram_clk
  }
  puts "$buffer: SRAM clocks on $branch, above [dict get $votes $branch] of its registers, buffer at $location um"
}
detailed_placement
foreach gate $sram_gates {
  $gate setPlacementStatus PLACED
}

# port budgets now count from the built tree
set ::clock_tree_built 1
foreach sdc $func_sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# repair against the tree
set setup_margin 10
set hold_margin 10
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_latency >> $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts_hold.rpt
report_corner_slack $report_dir/cts_summary.rpt {SS FF}
report_design_area >> $report_dir/cts_summary.rpt

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
