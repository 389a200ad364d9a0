source flow/settings.tcl
source flow/corners.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/spares
file mkdir $report_dir
set step [expr {[info exists ::env(SPARES_STEP)] ? $::env(SPARES_STEP) : "place"}]

# the plan's bound, in um, on the distance from a flip-flop to every cell of its nearest complete cluster
set reach 25.0

# start database: release 1.2's ECO database, or another stage's where the settings name it
set start [expr {[info exists spares_from] ? $spares_from : "eco_status"}]
set start_sdc [expr {$start eq "eco_status" ? {constraints/eco_status.sdc} : {}}]
set io_rows [expr {[info exists spares_io_rows] ? $spares_io_rows : 5}]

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

proc check_slack {mode} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  puts [format "spares: %s mode setup %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
  if {$setup < 0 || $hold < 0} {
    error "spares: $mode mode misses timing"
  }
}

# shift mode in a session of its own, since a session keeps the constraints of one mode
if {$step eq "shift"} {
  read_timing $flow_dir/spares.odb $flow_dir/spares.spef [concat $shift_sdc $start_sdc]
  report_corner_slack $report_dir/shift.rpt {SS FF}
  check_slack shift

  # every spare still dont_touch, and a spare whose flag is cleared takes a new connection, as a metal change would
  set block [ord::get_db_block]
  set spares {}
  set spare_clocks {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spares $inst
    if {![$inst isDoNotTouch]} {
      error "spares: [$inst getName] is not dont_touch"
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend spare_clocks [$inst getName]/CLK
    }
  }
  puts "spares: [llength $spares] spares, all dont_touch"

  # a metal change clears the flags of each spare that it uses and of its tie net, since a dont_touch pin cannot be
  # disconnected
  foreach inst $spares {
    if {[string match NAND2* [[$inst getMaster] getName]]} {
      set probe $inst
      break
    }
  }
  set probe_pin [$probe findITerm A]
  set tie [$probe_pin getNet]
  if {![catch {$probe_pin disconnect}]} {
    error "spares: a pin of dont_touch [$probe getName] was disconnected"
  }
  $probe setDoNotTouch 0
  $tie setDoNotTouch 0
  $probe_pin disconnect
  $probe_pin connect $tie
  $probe setDoNotTouch 1
  $tie setDoNotTouch 1
  puts "spares: [$probe getName]/A refused while dont_touch, reconnected with the flags of the cell and its tie net cleared"

  # a planted fault for the check below: a functional flip-flop loses its clock
  if {[info exists ::env(SPARES_FAULT)] && $::env(SPARES_FAULT) eq "unclocked"} {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        puts "spares: fault: [$inst getName] unclocked"
        break
      }
    }
  }

  # the unclocked register pins are exactly the spare flip-flops' clock pins
  set all_clock_pins [lsort [lmap pin [all_registers -clock_pins] { get_full_name $pin }]]
  set clocked [lsort [lmap pin [all_registers -clock [all_clocks] -clock_pins] { get_full_name $pin }]]
  set unclocked {}
  foreach pin $all_clock_pins {
    if {[lsearch -sorted -exact $clocked $pin] < 0} {
      lappend unclocked $pin
    }
  }
  set extra {}
  foreach pin $unclocked {
    if {$pin ni $spare_clocks} {
      lappend extra $pin
    }
  }
  puts "spares: [llength $unclocked] unclocked register pins, [llength $spare_clocks] spare clock pins"
  if {[llength $extra] || [llength $unclocked] != [llength $spare_clocks]} {
    error "spares: unclocked register pins other than the spares' clock pins: [lrange $extra 0 4]"
  }
  exit
}

read_timing $flow_dir/$start.odb $flow_dir/$start.spef [concat $func_sdc $start_sdc]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
report_corner_slack $report_dir/before.rpt {SS FF}

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
  expr {$value / double([$::block getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [$::block getDbUnitsPerMicron])}
}

# regions from the SRAMs' placement
# SRAMs that abut make one stretch, the gaps between stretches are the standard-cell strips
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 8} {
  error "spares: [llength $srams] SRAMs found, 8 expected"
}
set sram_top [lindex $srams 0 2]
foreach sram $srams {
  if {[lindex $sram 2] != $sram_top} {
    error "spares: the SRAMs' top edges differ"
  }
}

set stretches {}
foreach sram $srams {
  lassign $sram left right top name
  if {[llength $stretches] && [lindex $stretches end 1] == $left} {
    lset stretches end 1 $right
  } else {
    lappend stretches [list $left $right $name]
  }
}

set strips {}
set west [$core xMin]
foreach stretch $stretches {
  lassign $stretch left right name
  if {$left > $west} {
    lappend strips [list $west $left $name]
  }
  set west $right
}
if {[$core xMax] > $west} {
  lappend strips [list $west [$core xMax] {}]
}
if {[llength $strips] != 7} {
  error "spares: [llength $strips] standard-cell strips found, 7 expected"
}

# the widest strip holds the I/O column and the engine
set widest 0
foreach strip $strips {
  lassign $strip left right
  set widest [expr {max($widest, $right - $left)}]
}

# functional flip-flops with their unit, for the columns of the middle strip and for the bound
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [string trimleft [$inst getName] \\]
  set unit other
  if {[regexp {^(u_in_pack|u_out_trim|u_ctrl|u_ring)\.} $name]} {
    set unit io
  } elseif {[string match u_engine.* $name]} {
    set unit engine
  }
  lappend flops [list $inst {*}[centre $inst] $unit]
}
puts "spares: [llength $flops] flip-flops"

# grid points of every region as lists of region and centre
set points {}
set core_top [$core yMax]
set columns 7
set rows_middle 5
set rows_narrow 3
foreach strip $strips {
  lassign $strip left right sram_east
  set width [expr {$right - $left}]
  if {$width == $widest} {
    # the column with the most flip-flops of the input unit, output unit, controller and ring node is the I/O column
    set io_counts {}
    for {set column 0} {$column < $columns} {incr column} {
      set column_left [expr {$left + $column * $width / $columns}]
      set column_right [expr {$left + ($column + 1) * $width / $columns}]
      set io 0
      set engine 0
      foreach flop $flops {
        lassign $flop inst x y unit
        if {$x >= $column_left && $x < $column_right} {
          if {$unit eq "io"} { incr io }
          if {$unit eq "engine"} { incr engine }
        }
      }
      lappend io_counts $io
      puts "spares: middle column $column, $io I/O and $engine engine flip-flops"
    }
    set io_column [lsearch -exact $io_counts [tcl::mathfunc::max {*}$io_counts]]
    for {set column 0} {$column < $columns} {incr column} {
      set region [expr {$column == $io_column ? "io" : "engine"}]
      set rows [expr {$column == $io_column ? $io_rows : $rows_middle}]
      set column_left [expr {$left + $column * $width / $columns}]
      set column_right [expr {$left + ($column + 1) * $width / $columns}]
      for {set row 0} {$row < $rows} {incr row} {
        lappend points [list $region [expr {($column_left + $column_right) / 2}] \
          [expr {[$core yMin] + ($row + 0.5) * ($core_top - [$core yMin]) / $rows}]]
      }
    }
    continue
  }
  if {$left == [$core xMin]} {
    set region entry
  } elseif {$right == [$core xMax]} {
    set region exit
  } elseif {[regexp {^u_buf_([a-z0-9_]+)\.u_sram} [string trimleft $sram_east \\] -> buffer]} {
    # a channel takes the name of the buffer of the SRAM to its east
    set region $buffer
  } else {
    error "spares: no buffer for the strip at [um $left] um"
  }
  for {set row 0} {$row < $rows_narrow} {incr row} {
    lappend points [list $region [expr {($left + $right) / 2}] \
      [expr {[$core yMin] + ($row + 0.5) * ($sram_top - [$core yMin]) / $rows_narrow}]]
  }
}
foreach stretch $stretches {
  lassign $stretch left right
  lappend points [list north [expr {($left + $right) / 2}] [expr {($sram_top + $core_top) / 2}]]
}

foreach point $points {
  dict incr region_count [lindex $point 0]
}
puts "spares: clusters per region: $region_count"
set planned [expr {59 + $io_rows - $rows_middle}]
if {[llength $points] != $planned} {
  error "spares: [llength $points] clusters, $planned planned"
}

# mix of one cluster: type, master, count and the tie level of every input
set mix {
  flop  SDFHx1_ASAP7_75t_R  2 {D 0 SI 0 SE 0 CLK 0}
  nand2 NAND2x1_ASAP7_75t_R 1 {A 1 B 1}
  nor2  NOR2x1_ASAP7_75t_R  1 {A 0 B 0}
  inv   INVx1_ASAP7_75t_R   2 {A 0}
  aoi22 AOI22x1_ASAP7_75t_R 1 {A1 1 A2 1 B1 1 B2 1}
  oai21 OAI21x1_ASAP7_75t_R 1 {A1 1 A2 1 B 1}
  xor2  XOR2x1_ASAP7_75t_R  1 {A 0 B 0}
  buf   BUFx4f_ASAP7_75t_R  1 {A 0}
}

# cells of each cluster start at its grid point, numbered per region from west to east and south to north
set points [lsort -real -index 2 $points]
set points [lsort -real -index 1 $points]
set new_insts {}
set clusters {}
set index [dict create]
proc new_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

global_route -start_incremental
foreach point $points {
  lassign $point region x y
  dict incr index $region
  set cluster spare_${region}_[dict get $index $region]
  set one [odb::dbNet_create $block ${cluster}_one]
  set zero [odb::dbNet_create $block ${cluster}_zero]
  set tie_high [new_cell TIEHIx1_ASAP7_75t_R ${cluster}_tiehi $x $y]
  set tie_low [new_cell TIELOx1_ASAP7_75t_R ${cluster}_tielo $x $y]
  [$tie_high findITerm H] connect $one
  [$tie_low findITerm L] connect $zero
  set cells [list $tie_high $tie_low]
  foreach {type master_name count ties} $mix {
    for {set n 0} {$n < $count} {incr n} {
      set name ${cluster}_$type[expr {$count > 1 ? $n : ""}]
      set inst [new_cell $master_name $name $x $y]
      foreach {pin level} $ties {
        [$inst findITerm $pin] connect [expr {$level ? $one : $zero}]
      }
      lappend cells $inst
    }
  }
  lappend clusters [list $cluster $region $x $y $cells $one $zero]
}
puts "spares: [llength $clusters] clusters, [llength $new_insts] cells"

# legalisation of the new cells alone
# every other cell is locked, and the fillers are taken out and put back where no new cell stands
set statuses [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set fillers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match FILLER* $master_name]} {
    lappend fillers [list [$inst getName] $master_name {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  dict set places_before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "spares: [llength $new_insts] cells placed, $moved existing cells moved"
if {$moved > 0} {
  error "spares: existing cells moved"
}

set new_boxes [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set fillers_removed 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      lassign $span left right
      if {$x < $right && $x_end > $left} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    incr fillers_removed
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setSourceType DIST
  $inst setPlacementStatus PLACED
}
puts "spares: $fillers_removed fillers removed under new cells"

# the bound: every flip-flop within reach of every cell of a cluster
# every cluster is complete by construction, so each one counts
set cluster_centres {}
foreach cluster $clusters {
  lappend cluster_centres [list [lindex $cluster 0] [lmap cell [lindex $cluster 4] { centre $cell }]]
}
set worst 0
set worst_flop {}
foreach flop $flops {
  lassign $flop inst fx fy
  set best {}
  foreach entry $cluster_centres {
    lassign $entry name centres
    set far 0
    foreach point $centres {
      lassign $point cx cy
      set far [expr {max($far, abs($fx - $cx) + abs($fy - $cy))}]
    }
    if {$best eq {} || $far < [lindex $best 0]} {
      set best [list $far $name]
    }
  }
  if {[lindex $best 0] > $worst} {
    set worst [lindex $best 0]
    set worst_flop [list [$inst getName] [lindex $best 1]]
  }
}
puts [format "spares: farthest flip-flop %s, %.2f um from every cell of %s" [lindex $worst_flop 0] [um $worst] [lindex $worst_flop 1]]
if {[um $worst] > $reach} {
  error "spares: a flip-flop is farther than $reach um from a complete cluster"
}

global_connect

# routing of the tie nets alone
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set retry 1} {$retry <= 3 && [detailed_route_num_drvs] > 0} {incr retry} {
  detailed_route {*}$route_args
}
puts "spares: [detailed_route_num_drvs] router violations left"

# fill
set filler_cells [lmap flavor $vt_flavors { string cat FILLER_ASAP7_75t_$flavor }]
lappend filler_cells {*}[lmap flavor $vt_flavors { string cat FILLERxp5_ASAP7_75t_$flavor }]
filler_placement $filler_cells
global_connect
check_placement -verbose

# spares and their tie nets stay as they are in every later stage
foreach inst $new_insts {
  $inst setDoNotTouch 1
}
foreach cluster $clusters {
  foreach net [lrange $cluster 5 6] {
    $net setDoNotTouch 1
  }
}

# the spare database, its DEF and netlist written before extraction, which would drop the router's patches
write_db $flow_dir/spares.odb
write_def $flow_dir/spares.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $flow_dir/spares.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/spares.spef
foreach corner {SS FF} {
  read_spef -corner $corner $flow_dir/spares.spef
}

# spare map for a later metal change: each spare with its cluster, place and tie nets
set out [open $report_dir/spare_map.tsv w]
puts $out [join {instance master region cluster x_um y_um orient tie_nets} \t]
foreach cluster $clusters {
  lassign $cluster name region x y cells
  foreach inst $cells {
    lassign [$inst getLocation] ix iy
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $region $name \
      [format %.3f [um $ix]] [format %.3f [um $iy]] [$inst getOrient] [join $nets ,]] \t]
  }
}
close $out

set out [open $report_dir/clusters.rpt w]
puts $out [format "%-20s %-7s %9s %9s %9s" cluster region x_um y_um spread_um]
foreach cluster $clusters {
  lassign $cluster name region x y cells
  set spread 0
  foreach inst $cells {
    lassign [centre $inst] cx cy
    set spread [expr {max($spread, abs($cx - $x) + abs($cy - $y))}]
  }
  puts $out [format "%-20s %-7s %9.2f %9.2f %9.2f" $name $region [um $x] [um $y] [um $spread]]
}
puts $out [format "farthest flip-flop: %s, %.2f um from every cell of %s" [lindex $worst_flop 0] [um $worst] [lindex $worst_flop 1]]
puts $out "fillers removed under new cells: $fillers_removed"
close $out

report_corner_slack $report_dir/after.rpt {SS FF}
report_design_area >> $report_dir/after.rpt
check_slack func
