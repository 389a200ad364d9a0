source flow/settings.tcl
source flow/corners.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/eco_status
file mkdir $report_dir

read_corners {SS FF}
read_db $flow_dir/recover.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {SS FF} {
  read_spef -corner $corner $flow_dir/recover.spef
}
report_corner_slack $report_dir/before.rpt {SS FF}

set db [ord::get_db]
set block [ord::get_db_block]
set new_insts {}
set touched [dict create]

# registers by their RTL names, without synthesis's suffix and the escapes of the bus bits
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
    dict set registers [string map {\\ {}} $name] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  dict get $::registers $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_status_net_$name]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

# new cells start at the centre of the registers that they read and are legalised into free sites afterwards
proc new_cell {master_name name anchors} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign [mean_centre $anchors] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

# a register's value through the buffers and inverters that repair put behind it, each net with its polarity
proc signal_copies {inst} {
  set start [[$inst findITerm QN] getNet]
  set copies [list [list $start 0]]
  set queue $copies
  while {[llength $queue]} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master_name [[$load getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master_name]} continue
      set output [[$load findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set entry [list $output [expr {$polarity ^ [string match INV* $master_name]}]]
      lappend copies $entry
      lappend queue $entry
    }
  }
  return $copies
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the net that drives a pin, followed back through buffers and inverters to a register's QN or a port
proc trace_back {net} {
  set parity 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $parity]
      }
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      error "eco: [$net getName] has no driver"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match SDF* $master_name]} {
      return [list [$driver getName] $parity]
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      error "eco: [$net getName] is driven by logic"
    }
    set parity [expr {$parity ^ [string match INV* $master_name]}]
    set net [[$driver findITerm A] getNet]
  }
}

# polarity of each register that the change reads: 0 where its QN carries its value, 1 where QN carries the inverse
# it is derived from the layout alone: the reset synchronizers from the inverters between the reset port and each
# stage (meta <= ~rst_n, rst <= meta), registers with a reset or a port input from the constant that their D pin
# takes while the reset or the port is held, and the commit synchronizer from its source like the reset ones
set polarity [dict create]
foreach {synchronizer port} {u_clk_reset rst_n u_ring_reset ring_rst_n} {
  lassign [trace_back [[[register $synchronizer.meta] findITerm D] getNet]] source meta_parity
  lassign [trace_back [[[register $synchronizer.rst] findITerm D] getNet]] stage rst_parity
  if {$source ne $port || $stage ne [[register $synchronizer.meta] getName]} {
    error "eco: $synchronizer is not a two-stage synchronizer of $port"
  }
  dict set polarity $synchronizer.meta $meta_parity
  dict set polarity $synchronizer.rst [expr {$meta_parity ^ $rst_parity ^ 1}]
}

proc qn_pin {name} {
  get_pins -of_objects [get_cells [[register $name] getName]] -filter "lib_pin_name == QN"
}

proc d_pin {name} {
  get_pins -of_objects [get_cells [[register $name] getName]] -filter "lib_pin_name == D"
}

set held_pins [list [qn_pin u_clk_reset.rst] [qn_pin u_ring_reset.rst]]
set_case_analysis [expr {1 ^ [dict get $polarity u_clk_reset.rst]}] [lindex $held_pins 0]
set_case_analysis [expr {1 ^ [dict get $polarity u_ring_reset.rst]}] [lindex $held_pins 1]
set_case_analysis 0 [get_ports s_axis_tuser]
set cleared {u_in_pack.beat_valid u_in_pack.beat_tuser u_in_pack.filling u_in_pack.tile_start u_ctrl.commit_ack
  u_ring.commit_req u_ring.word_valid u_ring.ring_out_data[3]}
foreach bit {16 17 18 19 20 21 22 23 25 26 27 28 29 30 31} {
  lappend cleared u_ring.word\[$bit\]
}
foreach name $cleared {
  set value [sta::pin_sim_logic_value [d_pin $name]]
  if {$value ni {0 1}} {
    error "eco: the D pin of $name is not constant in reset ($value)"
  }
  # the register takes 0, stores the D pin's level and shows its inverse on QN
  dict set polarity $name [expr {1 - $value}]
}
foreach pin $held_pins {
  unset_case_analysis $pin
}
unset_case_analysis [get_ports s_axis_tuser]

lassign [trace_back [[[register u_ctrl.u_commit_sync.meta] findITerm D] getNet]] source meta_parity
lassign [trace_back [[[register u_ctrl.u_commit_sync.q] findITerm D] getNet]] stage q_parity
if {$source ne [[register u_ring.commit_req] getName] || $stage ne [[register u_ctrl.u_commit_sync.meta] getName]} {
  error "eco: u_ctrl.u_commit_sync is not a two-stage synchronizer of u_ring.commit_req"
}
dict set polarity u_ctrl.u_commit_sync.meta [expr {[dict get $polarity u_ring.commit_req] ^ $meta_parity ^ 1}]
dict set polarity u_ctrl.u_commit_sync.q [expr {[dict get $polarity u_ctrl.u_commit_sync.meta] ^ $q_parity ^ 1}]
puts "eco: QN polarity: $polarity"

proc register_polarity {name} {
  if {![dict exists $::polarity $name]} {
    error "eco: no polarity for $name"
  }
  dict get $::polarity $name
}

# a register's value (level 0) or its inverse (level 1), from the copy whose driver stands nearest the reading cell
proc nearest_copy {register_name reader level} {
  set best NULL
  set best_distance 0
  set wanted [expr {[register_polarity $register_name] ^ $level}]
  foreach entry [signal_copies [register $register_name]] {
    lassign $entry net polarity
    if {$polarity != $wanted} continue
    set distance [distance [driver_inst $net] $reader]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no copy of $register_name at level $level"
  }
  return $best
}

proc read_value {inst pin register_name} {
  connect $inst $pin [nearest_copy $register_name $inst 0]
}

proc read_inverse {inst pin register_name} {
  connect $inst $pin [nearest_copy $register_name $inst 1]
}

# new cells
# a new flip-flop stores its next value and shows the inverse on QN, as synthesis maps every register
set in_sources {u_in_pack.beat_valid u_in_pack.beat_tuser u_in_pack.filling}
set in_anchors [lmap name $in_sources { register $name }]
set tile_cut [new_cell SDFHx1_ASAP7_75t_R "u_in_pack.tile_cut\$_DFF_P_" $in_anchors]
set cut_any [new_cell NOR3x1_ASAP7_75t_R eco_status_cut_any $in_anchors]
set cut_next [new_cell AND2x2_ASAP7_75t_R eco_status_cut_next $in_anchors]

set ctrl_anchors [lmap name {u_in_pack.tile_start u_ctrl.commit_ack u_ctrl.u_commit_sync.q} { register $name }]
set cut_flag [new_cell SDFHx1_ASAP7_75t_R "u_ctrl.cut_flag\$_DFFE_PP_" $ctrl_anchors]
set start_seen [new_cell NOR2x1_ASAP7_75t_R eco_status_start_seen $ctrl_anchors]
set take [new_cell AND2x2_ASAP7_75t_R eco_status_take $ctrl_anchors]
set flag_lost [new_cell OR2x2_ASAP7_75t_R eco_status_flag_lost $ctrl_anchors]
set flag_next [new_cell AOI21x1_ASAP7_75t_R eco_status_flag_next $ctrl_anchors]

set meta_anchor [register u_ring.u_flag_sync.meta]
set q_anchor [register u_ring.u_flag_sync.q]
set sync_meta [new_cell SDFHx1_ASAP7_75t_R "u_ring.u_cut_sync.meta\$_DFF_P_" [list $meta_anchor]]
set meta_next [new_cell INVx1_ASAP7_75t_R eco_status_meta_next [list $meta_anchor]]
set sync_q [new_cell SDFHx1_ASAP7_75t_R "u_ring.u_cut_sync.q\$_DFF_P_" [list $q_anchor]]
set q_next [new_cell INVx1_ASAP7_75t_R eco_status_q_next [list $q_anchor]]

set status_flop [register u_ring.ring_out_data\[3\]]
set read_anchors [list $status_flop]
set address_zero [new_cell AND5x1_ASAP7_75t_R eco_status_address_zero $read_anchors]
set control_zero [new_cell AND5x1_ASAP7_75t_R eco_status_control_zero $read_anchors]
set rest_zero [new_cell AND5x1_ASAP7_75t_R eco_status_rest_zero $read_anchors]
set status_cut [new_cell NOR3x1_ASAP7_75t_R eco_status_status_cut $read_anchors]
set status_read [new_cell AND4x1_ASAP7_75t_R eco_status_status_read $read_anchors]
set status_next [new_cell OR2x2_ASAP7_75t_R eco_status_status_next $read_anchors]

# legalisation of the new cells alone
# every other cell is locked, and the fillers are taken out and put back after routing
global_route -start_incremental
set statuses [dict create]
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
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set places_before [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  dict set places_before [$inst getName] [$inst getLocation]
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
puts "eco: [llength $new_insts] cells placed, $moved existing cells moved"
if {$moved > 0} {
  error "eco: existing cells moved"
}

# the fillers go back where no new cell stands, and filler placement closes the gaps after routing
set new_boxes [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set fillers_removed {}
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
      }
    }
  }
  if {$covered} {
    lappend fillers_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setSourceType DIST
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $fillers_removed] fillers removed under new cells"

# tile cut, set by a TUSER beat while a tile fills
set cut_any_net [new_net cut_any]
set cut_next_net [new_net cut_next]
set tile_cut_net [new_net tile_cut_n]
foreach pin {A B C} name $in_sources {
  read_inverse $cut_any $pin $name
}
connect $cut_any Y $cut_any_net
read_inverse $cut_next A u_clk_reset.rst
connect $cut_next B $cut_any_net
connect $cut_next Y $cut_next_net
connect $tile_cut D $cut_next_net
connect $tile_cut QN $tile_cut_net

# flag, kept until a commit is taken, with the cut first
set start_seen_net [new_net start_seen]
set take_net [new_net take]
set flag_lost_net [new_net flag_lost]
set flag_next_net [new_net flag_next]
set cut_flag_net [new_net cut_flag_n]
read_inverse $start_seen A u_in_pack.tile_start
read_inverse $start_seen B u_ctrl.u_commit_sync.q
connect $start_seen Y $start_seen_net
connect $take A $start_seen_net
read_inverse $take B u_ctrl.commit_ack
connect $take Y $take_net
connect $flag_lost A $cut_flag_net
connect $flag_lost B $take_net
connect $flag_lost Y $flag_lost_net
connect $flag_next A1 $tile_cut_net
connect $flag_next A2 $flag_lost_net
read_value $flag_next B u_clk_reset.rst
connect $flag_next Y $flag_next_net
connect $cut_flag D $flag_next_net
connect $cut_flag QN $cut_flag_net

# synchronizer on ring_clk
set meta_next_net [new_net meta_next]
set meta_net [new_net cut_meta_n]
set q_next_net [new_net q_next]
set cut_sync_net [new_net cut_sync_n]
connect $meta_next A $cut_flag_net
connect $meta_next Y $meta_next_net
connect $sync_meta D $meta_next_net
connect $sync_meta QN $meta_net
connect $q_next A $meta_net
connect $q_next Y $q_next_net
connect $sync_q D $q_next_net
connect $sync_q QN $cut_sync_net

# STATUS bit 3 on a read that executes at the STATUS address: valid, hops 0, not done, a read, address 0x08, no reset
# the D pin of ring_out_data[3] carries its next value, and the read of a set flag forces it high
if {[register_polarity u_ring.ring_out_data\[3\]] != 1} {
  error "eco: ring_out_data\[3\] does not store its next value"
}
set zero_terms {}
foreach cell [list $address_zero $control_zero $rest_zero] \
  inputs [list {16 17 18 20 21} {22 23 25 26 27} {28 29 30 31}] {
  set net [new_net [string map {eco_status_ {}} [$cell getName]]]
  lappend zero_terms $net
  foreach pin {A B C D E} bit $inputs {
    if {$bit eq ""} break
    read_inverse $cell $pin u_ring.word\[$bit\]
  }
  connect $cell Y $net
}
read_inverse $rest_zero E u_ring_reset.rst
set status_cut_net [new_net status_cut]
set status_read_net [new_net status_read]
set status_next_net [new_net status_next]
read_inverse $status_cut A u_ring.word_valid
read_inverse $status_cut B u_ring.word\[19\]
connect $status_cut C $cut_sync_net
connect $status_cut Y $status_cut_net
connect $status_read A $status_cut_net
foreach pin {B C D} net $zero_terms {
  connect $status_read $pin $net
}
connect $status_read Y $status_read_net
set old_next [[$status_flop findITerm D] getNet]
connect $status_next A $old_next
connect $status_next B $status_read_net
connect $status_next Y $status_next_net
connect $status_flop D $status_next_net

# clocks and scan
# each new flip-flop takes the leaf of its own clock that clocks the nearest flip-flop, and goes into the chain just
# ahead of that flip-flop, so that the chain never ends on it and the shift path stays short
# a leaf qualifies when buffers and inverters alone lead back to the clock port, so no clock gate stands before it
proc ungated_leaf {net domain} {
  if {[catch {trace_back $net} source]} {
    return 0
  }
  expr {[lindex $source 0] eq $domain && [lindex $source 1] == 0}
}

proc nearest_flop {inst domain} {
  set candidates {}
  foreach other [$::block getInsts] {
    if {$other in $::new_insts} continue
    if {![string match SDF* [[$other getMaster] getName]]} continue
    lappend candidates [list $other [distance $other $inst]]
  }
  foreach entry [lsort -integer -index 1 $candidates] {
    set other [lindex $entry 0]
    set clock [[$other findITerm CLK] getNet]
    if {$clock ne "NULL" && [ungated_leaf $clock $domain]} {
      return $other
    }
  }
  error "eco: no flip-flop on an ungated leaf of $domain"
}

# chain segments: flip-flops in shift order, put ahead of the nearest flip-flop of the first one
set segments [list [list clk $tile_cut] [list clk $cut_flag] [list ring_clk $sync_meta $sync_q]]
set chain_report {}
foreach segment $segments {
  set domain [lindex $segment 0]
  set flops [lrange $segment 1 end]
  set next [nearest_flop [lindex $flops 0] $domain]
  foreach flop $flops {
    connect $flop CLK [[$next findITerm CLK] getNet]
    connect $flop SE [[$next findITerm SE] getNet]
  }
  set shift_in [[$next findITerm SI] getNet]
  foreach flop $flops {
    connect $flop SI $shift_in
    set shift_in [[$flop findITerm QN] getNet]
  }
  connect $next SI $shift_in
  lappend chain_report "[join [lmap flop $flops { $flop getName }] { -> }] -> [$next getName] on [[[$next findITerm CLK] getNet] getName]"
}

global_connect
foreach line $chain_report {
  puts "eco: chain $line"
}

# the change's own constraints name its new cells
read_sdc constraints/eco_status.sdc

# routing of every net whose pins changed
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
  -output_drc $report_dir/drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set retry 1} {$retry <= 3 && [detailed_route_num_drvs] > 0} {incr retry} {
  detailed_route {*}$route_args
}
puts "eco: [detailed_route_num_drvs] router violations left"

# fill
set filler_cells [lmap flavor $vt_flavors { string cat FILLER_ASAP7_75t_$flavor }]
lappend filler_cells {*}[lmap flavor $vt_flavors { string cat FILLERxp5_ASAP7_75t_$flavor }]
filler_placement $filler_cells
global_connect
check_placement -verbose

# the ECO database, its DEF and netlist written before extraction, which would drop the router's patches
write_db $flow_dir/eco_status.odb
write_def $flow_dir/eco_status.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $flow_dir/eco_status.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_status.spef
foreach corner {SS FF} {
  read_spef -corner $corner $flow_dir/eco_status.spef
}

# new cells and their paths
set out [open $report_dir/cells.rpt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $out [format "%-36s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $out "nets routed again: [dict size $touched]"
puts $out "fillers removed: [join $fillers_removed { }]"
foreach line $chain_report {
  puts $out "chain: $line"
}
close $out
set new_cells [get_cells [lmap inst $new_insts { $inst getName }]]
report_checks -through $new_cells -path_delay max -group_path_count 10 -digits 1 > $report_dir/setup.rpt
report_checks -through $new_cells -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold.rpt
set new_flop_pins [get_pins -of_objects [get_cells [lmap inst $new_insts { if {![string match SDF* [[$inst getMaster] getName]]} continue; $inst getName }]] -filter "direction == input"]
report_checks -to $new_flop_pins -path_delay max -group_path_count 10 -digits 1 >> $report_dir/setup.rpt
report_checks -to $new_flop_pins -path_delay min -group_path_count 10 -digits 1 >> $report_dir/hold.rpt
report_corner_slack $report_dir/after.rpt {SS FF}
report_design_area >> $report_dir/after.rpt

# the change must leave func mode met at SS and FF, in the stage's own timing with the new extraction
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF" $setup_after $hold_after]
if {$setup_after < 0 || $hold_after < 0} {
  error "eco: the change breaks timing"
}
