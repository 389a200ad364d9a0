source flow/settings.tcl
source flow/corners.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/metal_eco
file mkdir $report_dir
set step [expr {[info exists ::env(METAL_STEP)] ? $::env(METAL_STEP) : "edit"}]

# the change is wired on these layers alone, so that M6, M7 and the supply layers stay as in release 1.3
set change_layers {M1 M2 M3 M4 M5 V1 V2 V3 V4}
set route_bottom M2
set route_top M5

# a register copy with less setup slack than this at SS before the change is not tapped: the register is cloned on a
# spare flip-flop instead, whose D net must keep the second margin
set tap_margin 100.0
set clone_margin 20.0

proc read_timing {sdc_files spef} {
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc read_views {def} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  read_def $def
}

proc wire_layers {net} {
  set wire [$net getWire]
  set layers {}
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

proc on_change_layers {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni $::change_layers} {
      return 0
    }
  }
  return 1
}

proc check_slack {mode} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  puts [format "metal: %s mode setup %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
  if {$setup < 0 || $hold < 0} {
    error "metal: $mode mode misses timing"
  }
}

# shift mode in a session of its own, since a session keeps the constraints of one mode
if {$step eq "shift"} {
  read_corners {SS FF}
  read_db $flow_dir/metal_eco.odb
  read_timing {constraints/shift.sdc constraints/eco_status.sdc constraints/metal_eco.sdc} $flow_dir/metal_eco.spef
  report_corner_slack $report_dir/shift.rpt {SS FF}
  check_slack shift
  exit
}

# routing of the changed nets in a scratch session from the DEF: every other routed net becomes special, with its
# shapes as special wires, so that the router takes them as fixed and no wire outside the change moves
if {$step eq "route"} {
  read_views $flow_dir/metal_edit.def
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name [split [string trim [read [open $flow_dir/metal_edit_nets.txt]]] \n] {
    dict set changed $name 1
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "metal: $held routed nets held as special wiring, [dict size $changed] nets to route"

  set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
  global_route -verbose
  detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $report_dir/drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  puts "metal: [detailed_route_num_drvs] router violations left"
  if {[detailed_route_num_drvs] > 0} {
    error "metal: the changed nets do not route clean on $route_bottom-$route_top"
  }
  write_def $flow_dir/metal_route.def
  exit
}

# the routed change spliced into the edited DEF: dont_touch back on every spare left, extraction and timing
if {$step eq "finish"} {
  read_corners {SS FF}
  read_views $flow_dir/metal_eco.def
  set block [ord::get_db_block]
  set used [dict create]
  set in [open $report_dir/used.tsv]
  gets $in
  while {[gets $in line] >= 0} {
    dict set used [lindex [split $line \t] 0] 1
  }
  close $in
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [dict exists $used $name]} continue
    $inst setDoNotTouch 1
    incr kept
  }
  foreach net [$block getNets] {
    if {![regexp {^spare_.*_(one|zero)$} [$net getName]]} continue
    set free 1
    foreach iterm [$net getITerms] {
      if {[dict exists $used [[$iterm getInst] getName]]} {
        set free 0
      }
    }
    $net setDoNotTouch $free
  }
  puts "metal: [dict size $used] spares used, $kept spares kept dont_touch"
  check_placement -verbose

  set filler_cells [lmap flavor $vt_flavors { string cat FILLER_ASAP7_75t_$flavor }]
  lappend filler_cells {*}[lmap flavor $vt_flavors { string cat FILLERxp5_ASAP7_75t_$flavor }]
  write_db $flow_dir/metal_eco.odb
  write_verilog -remove_cells [concat $tap_master $filler_cells] $flow_dir/metal_eco.v
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/metal_eco.spef
  read_timing {constraints/func.sdc constraints/eco_status.sdc constraints/metal_eco.sdc} $flow_dir/metal_eco.spef
  report_corner_slack $report_dir/after.rpt {SS FF}

  # slack of every path that ends on a register written by the change
  set out [open $report_dir/new_paths.rpt w]
  set in [open $report_dir/used.tsv]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name master cluster role
    if {![string match SDF* $master]} continue
    set pin [get_pins $name/D]
    foreach {corner side} {SS max FF min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
      set slack [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
      puts $out [format "%-24s %-26s %-4s %-4s %s" $name $role $corner $side $slack]
    }
  }
  close $in
  close $out
  check_slack func
  exit
}

# edit: the connections of the spares, on the spare database of release 1.3
read_corners {SS FF}
read_db $flow_dir/spares.odb
read_timing {constraints/func.sdc constraints/eco_status.sdc} $flow_dir/spares.spef
source $platform_dir/setRC.tcl
report_corner_slack $report_dir/before.rpt {SS FF}

set db [ord::get_db]
set block [ord::get_db_block]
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
    error "metal: no register $name"
  }
  dict get $::registers $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_xy {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc touch {net} {
  dict set ::touched [$net getName] $net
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

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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
      if {[string match spare_* [$load getName]]} continue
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

# the net that drives a pin, followed back through buffers and inverters to a register's QN or a port
proc trace_back {net} {
  set parity 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $parity]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      error "metal: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      return [list [$inst getName] $parity]
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      error "metal: [$net getName] is driven by logic"
    }
    set parity [expr {$parity ^ [string match INV* $master_name]}]
    set net [[$inst findITerm A] getNet]
  }
}

# polarity of each register read: 0 where its QN carries its value, 1 where QN carries the inverse, derived from
# the layout as in the ECO of release 1.2 (reset synchronizer by inverter parity, the others from their D pin's
# constant while the resets and TUSER are held)
set polarity [dict create]
foreach {synchronizer port} {u_clk_reset rst_n u_ring_reset ring_rst_n} {
  lassign [trace_back [[[register $synchronizer.meta] findITerm D] getNet]] source meta_parity
  lassign [trace_back [[[register $synchronizer.rst] findITerm D] getNet]] stage rst_parity
  if {$source ne $port || $stage ne [[register $synchronizer.meta] getName]} {
    error "metal: $synchronizer is not a two-stage synchronizer of $port"
  }
  dict set polarity $synchronizer.rst [expr {$meta_parity ^ $rst_parity ^ 1}]
}

proc pin_of {name lib_pin} {
  get_pins -of_objects [get_cells [[register $name] getName]] -filter "lib_pin_name == $lib_pin"
}

set held_pins [list [pin_of u_clk_reset.rst QN] [pin_of u_ring_reset.rst QN]]
set_case_analysis [expr {1 ^ [dict get $polarity u_clk_reset.rst]}] [lindex $held_pins 0]
set_case_analysis [expr {1 ^ [dict get $polarity u_ring_reset.rst]}] [lindex $held_pins 1]
set_case_analysis 0 [get_ports s_axis_tuser]
set cleared {u_in_pack.beat_valid u_in_pack.beat_tuser u_in_pack.filling u_ring.word_valid u_ring.word[19]
  u_ring.ring_out_data[4]}
foreach bit {0 1 2 3 4 5} {
  lappend cleared u_in_pack.count\[$bit\]
}
foreach name $cleared {
  set value [sta::pin_sim_logic_value [pin_of $name D]]
  if {$value ni {0 1}} {
    error "metal: the D pin of $name is not constant in reset ($value)"
  }
  dict set polarity $name [expr {1 - $value}]
}
foreach pin $held_pins {
  unset_case_analysis $pin
}
unset_case_analysis [get_ports s_axis_tuser]
puts "metal: QN polarity: $polarity"
if {[dict get $polarity u_ring.ring_out_data\[4\]] != 1} {
  error "metal: ring_out_data\[4\] does not store its next value"
}

# spare clusters, with their cells by role and their tie nets
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_.+_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster role]} continue
  dict set clusters $cluster cells $role $inst
  dict set clusters $cluster centre [centre $inst]
}
dict for {cluster info} $clusters {
  set cells [dict get $info cells]
  set box_x {}
  set box_y {}
  dict for {role inst} $cells {
    lassign [centre $inst] x y
    lappend box_x $x
    lappend box_y $y
  }
  dict set clusters $cluster centre [list [expr {([tcl::mathfunc::min {*}$box_x] + [tcl::mathfunc::max {*}$box_x]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$box_y] + [tcl::mathfunc::max {*}$box_y]) / 2}]]
  dict set clusters $cluster one [$block findNet ${cluster}_one]
  dict set clusters $cluster zero [$block findNet ${cluster}_zero]
}
puts "metal: [dict size $clusters] spare clusters"

# kinds of gate and the spare cells that can serve as each: an AOI22 with A2 and B2 left on the tie-high net is a
# NOR2, and an OAI21 with A2 moved to the tie-low net is a NAND2
set serves {
  flop {flop0 flop1}
  nor {nor2 aoi22}
  nand {nand2 oai21}
  inv {inv0 inv1}
  xor {xor2}
  buf {buf}
  aoi22 {aoi22}
  oai21 {oai21}
}
set free_roles [dict create]
dict for {cluster info} $clusters {
  dict set free_roles $cluster [dict keys [dict get $info cells]]
}

proc take_spare {kind anchor} {
  set best {}
  dict for {cluster info} $::clusters {
    set roles [dict get $::free_roles $cluster]
    foreach role [dict get $::serves $kind] {
      if {$role in $roles} {
        set distance [distance_xy [dict get $info centre] $anchor]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cluster $role]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "metal: no spare left for a $kind"
  }
  lassign $best distance cluster role
  set roles [dict get $::free_roles $cluster]
  dict set ::free_roles $cluster [lsearch -all -inline -not -exact $roles $role]
  set inst [dict get $::clusters $cluster cells $role]
  list $inst $cluster $role
}

# the gates of the change, in the order of their inputs
# sources: reg:NAME:LEVEL (a register's value at level 0, its inverse at 1, from the copy nearest the gate),
# net:NAME (an existing net), new:GATE (a gate's output), qn:FLOP (a new flip-flop's QN, the inverse of its value),
# port:NAME and old_d (the D net of ring_out_data[4] before the change)
# beat index mod 64 is 63 on a fill beat: m = count[5:0] all ones and no TUSER
# tlast_wrong = no reset, beat_valid, (beat_tuser or filling) and (beat_tlast xor m)
# beat_tlast registers the port beside the gates that read it, behind two inverter pairs that give its short port
# path the hold time that the first run of the stage missed (-26.6 ps at SS, -8.5 ps at FF)
set gates {
  beat_tlast   flop  clk      {D new:tlast_delay_4}
  count_01     nor   clk      {A reg:u_in_pack.count[0]:1 B reg:u_in_pack.count[1]:1}
  tlast_delay_1 inv  clk      {A port:s_axis_tlast}
  tlast_delay_2 inv  clk      {A new:tlast_delay_1}
  tlast_delay_3 inv  clk      {A new:tlast_delay_2}
  tlast_delay_4 inv  clk      {A new:tlast_delay_3}
  count_23_n   nand  clk      {A reg:u_in_pack.count[2]:0 B reg:u_in_pack.count[3]:0}
  count_45_n   nand  clk      {A reg:u_in_pack.count[4]:0 B reg:u_in_pack.count[5]:0}
  count_25     nor   clk      {A new:count_23_n B new:count_45_n}
  count_01_n   nand  clk      {A new:count_01 B reg:u_in_pack.beat_tuser:1}
  count_25_n   inv   clk      {A new:count_25}
  row_last     nor   clk      {A new:count_01_n B new:count_25_n}
  tlast_ok     xor   clk      {A qn:beat_tlast B new:row_last}
  outside      nor   clk      {A reg:u_in_pack.beat_tuser:0 B reg:u_in_pack.filling:0}
  wrong_beat   nor   clk      {A new:outside B new:tlast_ok}
  valid_beat   nor   clk      {A reg:u_in_pack.beat_valid:1 B reg:u_clk_reset.rst:0}
  wrong_next_n nand  clk      {A new:wrong_beat B new:valid_beat}
  wrong_next   inv   clk      {A new:wrong_next_n}
  tlast_wrong  flop  clk      {D new:wrong_next}
  flag_kept    oai21 clk      {A1 qn:tlast_flag A2 net:eco_status_net_take B qn:tlast_wrong}
  flag_kept_n  inv   clk      {A new:flag_kept}
  flag_next    nor   clk      {A new:flag_kept_n B reg:u_clk_reset.rst:0}
  tlast_flag   flop  clk      {D new:flag_next}
  flag_value   inv   clk      {A qn:tlast_flag}
  tlast_meta   flop  ring_clk {D new:flag_value}
  meta_value   inv   ring_clk {A qn:tlast_meta}
  tlast_sync   flop  ring_clk {D new:meta_value}
  sync_value   inv   ring_clk {A qn:tlast_sync}
  read_valid   nor   ring_clk {A reg:u_ring.word_valid:1 B reg:u_ring.word[19]:1}
  read_zero_n  nand  ring_clk {A net:eco_status_net_address_zero B net:eco_status_net_control_zero}
  read_rest_n  nand  ring_clk {A net:eco_status_net_rest_zero B new:read_valid}
  read_status  nor   ring_clk {A new:read_zero_n B new:read_rest_n}
  status_n     aoi22 ring_clk {A1 new:read_status A2 new:sync_value B1 old_d}
  status_next  inv   ring_clk {A new:status_n}
}
# the gates that feed back into an earlier one are placed first by their other inputs
set output_pin {flop QN nor Y nand Y inv Y xor Y buf Y aoi22 Y oai21 Y}
set input_map {
  nor2 {A A B B}
  aoi22 {A A1 B B1 A1 A1 A2 A2 B1 B1}
  nand2 {A A B B}
  oai21 {A A1 B B A1 A1 A2 A2}
  inv0 {A A}
  inv1 {A A}
  xor2 {A A B B}
  buf {A A}
  flop0 {D D}
  flop1 {D D}
}

# the setup slack at SS of a net's driver, for the taps
proc driver_slack {net} {
  set iterm [driver_iterm $net]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [lindex [find_timing_paths -through $pin -path_delay max -corner SS] 0]
  if {$path eq ""} {
    return 1e9
  }
  format %.1f [get_property $path slack]
}

# slack of every copy of the registers that the change reads, and of their D nets, before any connection changes
set copy_slack [dict create]
set d_slack [dict create]
foreach {name kind domain inputs} $gates {
  foreach {pin source} $inputs {
    lassign [split $source :] source_kind register_name
    if {$source_kind ne "reg" || [dict exists $d_slack $register_name]} continue
    foreach entry [signal_copies [register $register_name]] {
      set net [lindex $entry 0]
      dict set copy_slack [$net getName] [driver_slack $net]
    }
    dict set d_slack $register_name [driver_slack [[[register $register_name] findITerm D] getNet]]
  }
}
set out [open $report_dir/copies.tsv w]
puts $out [join {register net level slack_before_ps within_layers} \t]
dict for {register_name slack} $d_slack {
  foreach entry [signal_copies [register $register_name]] {
    lassign $entry net parity
    puts $out [join [list $register_name [$net getName] [expr {$parity ^ [dict get $polarity $register_name]}] \
      [dict get $copy_slack [$net getName]] [on_change_layers $net]] \t]
  }
  puts $out [join [list $register_name D_net - $slack [on_change_layers [[[register $register_name] findITerm D] getNet]]] \t]
}
close $out

set status_flop [register u_ring.ring_out_data\[4\]]
set old_d [[$status_flop findITerm D] getNet]
if {![on_change_layers $old_d]} {
  error "metal: the D net of ring_out_data\[4\] has wiring above M5"
}

proc source_anchor {source} {
  lassign [split $source :] kind name
  switch $kind {
    reg { return [centre [register $name]] }
    net { return [centre [[driver_iterm [$::block findNet $name]] getInst]] }
    new - qn { return [dict get $::placed $name] }
    port {
      set box [[lindex [[[$::block findBTerm $name] getBPins] 0] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    old_d { return [centre $::status_flop] }
  }
}

# each gate goes to the nearest free spare of its kind, taken from the mean of its placed inputs; a flip-flop fed by
# a port or by later gates stands with the gates that read it
set placed [dict create]
set gate_cells [dict create]
set clones [dict create]
foreach {name kind domain inputs} $gates {
  set anchors {}
  foreach {pin source} $inputs {
    lassign [split $source :] source_kind source_name
    if {$source_kind in {new qn} && ![dict exists $placed $source_name]} continue
    if {$source_kind eq "port"} continue
    lappend anchors [source_anchor $source]
  }
  if {$name eq "beat_tlast"} {
    set beat_tlast_inputs $inputs
    continue
  }
  if {![llength $anchors] && [dict exists $placed beat_tlast]} {
    lappend anchors [dict get $placed beat_tlast]
  }
  if {![llength $anchors]} {
    error "metal: $name has no placed input"
  }
  set x 0
  set y 0
  foreach anchor $anchors {
    incr x [lindex $anchor 0]
    incr y [lindex $anchor 1]
  }
  set anchor [list [expr {$x / [llength $anchors]}] [expr {$y / [llength $anchors]}]]
  lassign [take_spare $kind $anchor] inst cluster role
  dict set gate_cells $name [list $inst $cluster $role $kind $domain $inputs]
  dict set placed $name [centre $inst]
  if {$name eq "count_01"} {
    # beat_tlast sits with the gates that read it
    lassign [take_spare flop $anchor] inst cluster role
    dict set gate_cells beat_tlast [list $inst $cluster $role flop clk $beat_tlast_inputs]
    dict set placed beat_tlast [centre $inst]
  }
}

# flags of the spares used and of their tie nets cleared, since a dont_touch pin cannot be reconnected
proc clear_flags {inst cluster} {
  $inst setDoNotTouch 0
  foreach tie {one zero} {
    set net [dict get $::clusters $cluster $tie]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}
dict for {name cell} $gate_cells {
  lassign $cell inst cluster
  clear_flags $inst $cluster
}

# output nets
proc new_net {name} {
  set net [odb::dbNet_create $::block metal_eco_net_$name]
  touch $net
  return $net
}
set outputs [dict create]
dict for {name cell} $gate_cells {
  lassign $cell inst cluster role kind
  set net [new_net [expr {$kind eq "flop" ? "${name}_n" : $name}]]
  connect $inst [dict get $output_pin $kind] $net
  dict set outputs $name $net
}

# the nearest copy of a register at a level, on nets wired within the change's layers; where only the other level
# is so wired, a spare inverter beside that copy's driver gives it
proc nearest_copy {register_name level anchor domain} {
  foreach wanted_level [list $level [expr {1 - $level}]] {
    set best {}
    set wanted [expr {[dict get $::polarity $register_name] ^ $wanted_level}]
    foreach entry [signal_copies [register $register_name]] {
      lassign $entry net polarity
      if {$polarity != $wanted || ![on_change_layers $net]} continue
      if {[dict get $::copy_slack [$net getName]] < $::tap_margin} continue
      set distance [distance_xy [centre [[driver_iterm $net] getInst]] $anchor]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best ne "" && $wanted_level == $level} {
      return [lindex $best 1]
    }
    if {$best ne ""} {
      set net [lindex $best 1]
      set name [string map {. _ [ _ ] {}} $register_name]_$level
      lassign [take_spare inv [centre [[driver_iterm $net] getInst]]] inst cluster role
      clear_flags $inst $cluster
      set inverse [new_net $name]
      connect $inst A $net
      connect $inst Y $inverse
      dict set ::gate_cells copy_$name [list $inst $cluster $role inv $domain {}]
      return $inverse
    }
  }
  # no copy has the slack and is wired within the change's layers: a spare flip-flop on the register's own D net and
  # clock leaf, next to the register, clones it and joins the chain just ahead of it
  set register [register $register_name]
  set clock [[$register findITerm CLK] getNet]
  foreach pin {D CLK} {
    if {![on_change_layers [[$register findITerm $pin] getNet]]} {
      error "metal: no copy of $register_name to tap, and its $pin net is wired above $::change_layers"
    }
  }
  set d_slack [dict get $::d_slack $register_name]
  if {$d_slack < $::clone_margin} {
    error "metal: no copy of $register_name to tap, and its D net has $d_slack ps of slack for a clone"
  }
  set name clone_[string map {. _ [ _ ] {}} $register_name]
  if {![dict exists $::gate_cells $name]} {
    lassign [take_spare flop [centre $register]] inst cluster role
    clear_flags $inst $cluster
    set clone_net [new_net ${name}_n]
    connect $inst D [[$register findITerm D] getNet]
    connect $inst QN $clone_net
    dict set ::gate_cells $name [list $inst $cluster $role flop [lindex [trace_back $clock] 0] {}]
    dict set ::clones $name $register
  }
  set clone_net [[[lindex [dict get $::gate_cells $name] 0] findITerm QN] getNet]
  if {([dict get $::polarity $register_name] ^ $level) == 0} {
    return $clone_net
  }
  set inverse_name ${name}_inverse
  if {![dict exists $::gate_cells $inverse_name]} {
    lassign [take_spare inv $anchor] inst cluster role
    clear_flags $inst $cluster
    connect $inst A $clone_net
    connect $inst Y [new_net $inverse_name]
    dict set ::gate_cells $inverse_name [list $inst $cluster $role inv $domain {}]
  }
  [[lindex [dict get $::gate_cells $inverse_name] 0] findITerm Y] getNet
}

set taps {}
dict for {name cell} $gate_cells {
  lassign $cell inst cluster role kind domain inputs
  set anchor [centre $inst]
  foreach {pin source} $inputs {
    set spare_pin [dict get $input_map $role $pin]
    lassign [split $source :] source_kind source_name level
    switch $source_kind {
      reg {
        set net [nearest_copy $source_name $level $anchor $domain]
        lappend taps [list $name $source $net]
      }
      net {
        set net [$block findNet $source_name]
        if {![on_change_layers $net]} {
          error "metal: $source_name has wiring above M5"
        }
        lappend taps [list $name $source $net]
      }
      new - qn { set net [dict get $outputs $source_name] }
      port { set net [$block findNet $source_name] }
      old_d {
        set net $old_d
        lappend taps [list $name $source $net]
      }
    }
    connect $inst $spare_pin $net
  }
  if {$kind eq "nand" && $role eq "oai21"} {
    connect $inst A2 [dict get $clusters $cluster zero]
  }
}
connect $status_flop D [dict get $outputs status_next]

set tap_report {}
foreach tap $taps {
  lassign $tap gate source net
  set slack [driver_slack $net]
  lappend tap_report [list $gate $source [$net getName] [expr {$slack == 1e9 ? "no path" : $slack}]]
}

# clocks and scan: each new flip-flop takes the leaf of its own clock that clocks the nearest flip-flop, and goes
# into the chain just ahead of it, so that the chain never ends on a synchronizer's first stage; leaf, scan enable
# and shift nets must be wired within the change's layers, since they are routed again
proc ungated_leaf {net domain} {
  if {[catch {trace_back $net} source]} {
    return 0
  }
  expr {[lindex $source 0] eq $domain && [lindex $source 1] == 0}
}

# a leaf whose registers have little setup slack at SS is left alone, since new sinks slow it
set leaf_margin 30.0
set leaf_slack [dict create]

proc leaf_slack {net} {
  set name [$net getName]
  if {![dict exists $::leaf_slack $name]} {
    set worst 1e9
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      foreach pin [list [get_pins [$inst getName]/QN] [get_pins [$inst getName]/D]] {
        set path [lindex [find_timing_paths -through $pin -path_delay max -corner SS] 0]
        if {$path ne "" && [get_property $path slack] < $worst} {
          set worst [get_property $path slack]
        }
      }
    }
    dict set ::leaf_slack $name $worst
  }
  dict get $::leaf_slack $name
}

proc nearest_flop {inst domain} {
  set candidates {}
  foreach other [$::block getInsts] {
    if {[string match spare_* [$other getName]]} continue
    if {![string match SDF* [[$other getMaster] getName]]} continue
    lappend candidates [list $other [distance_xy [centre $other] [centre $inst]]]
  }
  foreach entry [lsort -integer -index 1 $candidates] {
    set other [lindex $entry 0]
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || ![ungated_leaf $clock $domain]} continue
    if {[leaf_slack $clock] < $::leaf_margin} continue
    set ok 1
    foreach pin {CLK SE SI} {
      if {![on_change_layers [[$other findITerm $pin] getNet]]} {
        set ok 0
      }
    }
    if {$ok} {
      return $other
    }
  }
  error "metal: no flip-flop on an ungated leaf of $domain with nets within $::change_layers"
}

set chain_report {}
set chain_flops {beat_tlast clk tlast_wrong clk tlast_flag clk tlast_meta ring_clk tlast_sync ring_clk}
dict for {name register} $clones {
  lappend chain_flops $name [lindex [dict get $gate_cells $name] 4]
}
foreach {name domain} $chain_flops {
  set flop [lindex [dict get $gate_cells $name] 0]
  if {$name eq "tlast_sync"} {
    # the second stage follows the first in the chain, which therefore never ends on the first stage
    set next $meta_next
  } else {
    set next [nearest_flop $flop $domain]
  }
  if {[dict exists $clones $name]} {
    set register [dict get $clones $name]
    if {![ungated_leaf [[$register findITerm CLK] getNet] $domain]} {
      error "metal: [$register getName] is not on an ungated leaf of $domain, so it cannot be cloned"
    }
  }
  connect $flop CLK [[$next findITerm CLK] getNet]
  connect $flop SE [[$next findITerm SE] getNet]
  connect $flop SI [[$next findITerm SI] getNet]
  connect $next SI [[$flop findITerm QN] getNet]
  if {$name eq "tlast_meta"} {
    set meta_next $next
  }
  lappend chain_report [list $name [$flop getName] [$next getName] [[[$next findITerm CLK] getNet] getName]]
}

global_connect

# records of the change
set out [open $report_dir/used.tsv w]
puts $out [join {instance master cluster role kind domain} \t]
dict for {name cell} $gate_cells {
  lassign $cell inst cluster role kind domain
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] $cluster $name $kind $domain] \t]
}
close $out
set out [open $report_dir/taps.tsv w]
puts $out [join {gate source net slack_after_ps} \t]
foreach tap $tap_report {
  puts $out [join $tap \t]
}
close $out
set out [open $report_dir/chains.tsv w]
puts $out [join {register spare next_flop clock_leaf} \t]
foreach entry $chain_report {
  puts $out [join $entry \t]
}
close $out

# every net whose pins changed is routed again, and each must have been wired within the change's layers
set out [open $flow_dir/metal_edit_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {![on_change_layers $net]} {
    error "metal: $name is wired above M5 and would be routed again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $out $name
}
close $out
puts "metal: [dict size $gate_cells] spares used, [dict size $touched] nets to route"
write_def $flow_dir/metal_edit.def
