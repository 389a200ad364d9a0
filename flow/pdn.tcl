source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib
read_db $flow_dir/floorplan.odb
foreach sdc $func_sdc {
  read_sdc $sdc
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M9 pairs
# the rails in a buffer channel are cut off by the SRAMs at both ends, so every channel gets its own pair, and every SRAM one over it
# the outer middle pairs stand one strap spacing inside the row ends, close enough to feed those rails from both sides
# flush with the row ends, their stacks next to the SRAM halo could not be made
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pair_centres [list [expr {$ring_strip / 2}] [expr {$die_width - $ring_strip / 2}]]
foreach buffer $buffer_order {
  set west $buffer_west($buffer)
  lappend pair_centres [expr {$west + $sram_width / 2}]
  lappend pair_centres [expr {$west + $sram_width + $channel_width / 2}]
  lappend pair_centres [expr {$west + $sram_width + $channel_width + $sram_width / 2}]
}
set middle_first [expr {$middle_west + $macro_halo + $strap_spacing + $pair_width / 2}]
set middle_last [expr {$middle_east - $macro_halo - $strap_spacing - $pair_width / 2}]
set middle_steps [expr {int(ceil(($middle_last - $middle_first) / $strap_pitch_m9))}]
for {set pair 0} {$pair <= $middle_steps} {incr pair} {
  lappend pair_centres [expr {$middle_first + $pair * ($middle_last - $middle_first) / $middle_steps}]
}

# the pairs alternate in order (VSS VDD, VDD VSS, ...), so the facing straps of two neighbouring pairs are of one net
# the offset of a strap is that of its centre line
set straps {}
set pair 0
foreach centre [lsort -real $pair_centres] {
  set west_centre [expr {$centre - ($strap_width + $strap_spacing) / 2}]
  set east_centre [expr {$centre + ($strap_width + $strap_spacing) / 2}]
  if {$pair % 2 == 0} {
    set first GROUND
    lappend straps [list VSS $west_centre] [list VDD $east_centre]
  } else {
    set first POWER
    lappend straps [list VDD $west_centre] [list VSS $east_centre]
  }
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $die_width -offset $west_centre -number_of_straps 1 -starts_with $first
  incr pair
}

# via stacks from the rails to M9
# a stack is kept to a few cuts in the middle of its strap, so that M3, M5 and M7 stay open under the rest of the strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# SRAM supply pins on M4, reached from the M9 pair over each macro
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# a via that pdngen can't make is only listed, and a strap can stay connected without it, so any entry stops the stage
set failed_vias $flow_dir/reports/pdn_failed_vias.rpt
file mkdir [file dirname $failed_vias]
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias]} {
  error "pdngen could not make every via of the grid ($failed_vias)"
}

# M8 bridges
# a bridge joins the facing straps of two pairs and ends at their outer edges, so it covers no stack of the other net
# bridges are drawn after pdngen, which can't bound a strap in x and stops (PDN-0179) on M8 shapes already there
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m8 [[$block getTech] findLayer M8]

# M8 pads of the stacks, by net
set pads [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m8} {
          dict lappend pads $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $m8} {
          dict lappend pads $net [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
}

# a bridge reaches M9 through the V8 cuts of the stacks under it
# an edge that would cut a pad, or pass it closer than the M8 spacing, is moved out over the whole pad
set m8_spacing [$m8 getSpacing]
set bridge_wires [dict create]
foreach net {VDD VSS} {
  dict set bridge_wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set bands [expr {int(($die_height - $bridge_width) / $bridge_pitch) + 1}]
set band_first [expr {($die_height - ($bands - 1) * $bridge_pitch - $bridge_width) / 2}]
for {set index 1} {$index < [llength $straps] - 1} {incr index 2} {
  lassign [lindex $straps $index] net west_centre
  lassign [lindex $straps [expr {$index + 1}]] east_net east_centre
  if {$net ne $east_net} {
    error [format "facing straps at %.2f and %.2f um are %s and %s" $west_centre $east_centre $net $east_net]
  }
  set left [expr {round(($west_centre - $strap_width / 2) * $dbu)}]
  set right [expr {round(($east_centre + $strap_width / 2) * $dbu)}]
  set under {}
  foreach pad [dict get $pads $net] {
    lassign $pad x0 - x1
    if {$x1 > $left && $x0 < $right} {
      lappend under $pad
    }
  }
  for {set band 0} {$band < $bands} {incr band} {
    set bottom [expr {round(($band_first + $band * $bridge_pitch) * $dbu)}]
    set top [expr {$bottom + round($bridge_width * $dbu)}]
    # a moved edge can come near the next pad, so repeat until no edge moves
    set moved 1
    while {$moved} {
      set moved 0
      foreach pad $under {
        lassign $pad - y0 - y1
        if {$y0 < $bottom && $y1 > $bottom - $m8_spacing} {
          set bottom $y0
          set moved 1
        }
        if {$y1 > $top && $y0 < $top + $m8_spacing} {
          set top $y1
          set moved 1
        }
      }
    }
    odb::dbSBox_create [dict get $bridge_wires $net] $m8 $left $bottom $right $top STRIPE
  }
}

# every rail piece, channel, SRAM and bridge must reach the M9 pins
# the platform gives M8 and M9 no resistance, which stops the grid analysis, so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
