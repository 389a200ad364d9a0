source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib
read_db $flow_dir/place_global.odb
foreach sdc $func_sdc {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}

# clock domains
# the clock nets are traced from their ports through the clock gates, so every flop is known by the clock that reaches it
set domain_of [dict create]
foreach clock {clk ring_clk} {
  set nets [list [port_net $clock]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name]} {
        dict set domain_of [$inst getName] $clock
      } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain_of [$inst getName]]} {
    error "no clock reaches [$inst getName]"
  }
  lappend flops $inst
}

# synchronizer first stages
# a flop is one where its D pin is fed, through buffers and inverters only, by a reset port or by a flop of the other clock
set first_stages [dict create]
foreach inst $flops {
  set domain [dict get $domain_of [$inst getName]]
  set source [driver_of [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && $source ne "NULL"} {incr depth} {
    if {[string match *dbBTerm* $source]} {
      if {[$source getName] in {rst_n ring_rst_n}} {
        dict set first_stages [$inst getName] 1
      }
      break
    }
    set driver [$source getInst]
    set driver_name [[$driver getMaster] getName]
    if {[string match SDF* $driver_name]} {
      if {[dict get $domain_of [$driver getName]] ne $domain} {
        dict set first_stages [$inst getName] 1
      }
      break
    }
    if {![regexp {^(BUF|INV|HB)} $driver_name]} break
    set source [driver_of [[$driver findITerm A] getNet]]
  }
}
puts "scan stitch: [llength $flops] flops, [dict size $first_stages] synchronizer first stages"

# chains by location
# the clk flops are cut into horizontal bands of equal count, the lowest band on the lowest scan port, and each chain runs west to east
set clk_flops {}
set ring_flops {}
foreach inst $flops {
  lassign [centre $inst] x y
  set entry [list $inst $x $y]
  if {[dict get $domain_of [$inst getName]] eq "clk"} {
    lappend clk_flops $entry
  } else {
    lappend ring_flops $entry
  }
}
set clk_chains [expr {$scan_chains - 1}]
set clk_flops [lsort -integer -index 2 $clk_flops]
set chains {}
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [lsort -integer -index 1 [lrange $clk_flops $first $last]]
}
lappend chains [lsort -integer -index 1 $ring_flops]

# no chain may end on a synchronizer's first stage
set stitched {}
foreach chain $chains {
  set order [lmap entry $chain { lindex $entry 0 }]
  set end [expr {[llength $order] - 1}]
  if {[dict exists $first_stages [[lindex $order $end] getName]]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
      error "a chain holds synchronizer first stages only"
    }
    set swap [lindex $order $index]
    lset order $index [lindex $order $end]
    lset order $end $swap
  }
  lappend stitched $order
}

# stitching
# scan flops have QN only, so a chain inverts between some of its flops
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $stitched $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
  puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# scan_en tree
# the leaves are clusters of SE pins cut by location, each under a buffer at its centre, and levels are added until one root buffer drives them all
set scan_en_net [port_net scan_en]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
  lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
}
foreach inst $flops {
  lappend sinks [list [$inst findITerm SE] {*}[centre $inst]]
}

proc clusters {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]
}

set buffer_master [$db findMaster $scan_en_buffer]
set level 0
while 1 {
  set groups [clusters $sinks $scan_en_fanout]
  set root [expr {[llength $groups] == 1}]
  set parents {}
  set index 0
  foreach group $groups {
    set name [expr {$root ? "scan_en_root" : "scan_en_${level}_$index"}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend parents [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan_en tree level $level: [llength $groups] buffers"
  if {$root} {
    [lindex $parents 0 0] connect $scan_en_net
    break
  }
  set sinks $parents
  incr level
}

global_connect

write_db $flow_dir/scan_stitch.odb
write_def $flow_dir/scan_stitch.def
