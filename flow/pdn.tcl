source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib
read_db $flow_dir/floorplan.odb
read_sdc constraints/func.sdc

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
# M8 carries no straps: it runs parallel to the rails and to the SRAM supply pins, so a strap there would cut the via stacks of the other supply under it
# the rails in a buffer channel are cut off by the SRAMs at both ends, so every channel gets its own pair, and every SRAM one over it
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pair_centres [list [expr {$ring_strip / 2}] [expr {$die_width - $ring_strip / 2}]]
foreach buffer $buffer_order {
  set west $buffer_west($buffer)
  lappend pair_centres [expr {$west + $sram_width / 2}]
  lappend pair_centres [expr {$west + $sram_width + $channel_width / 2}]
  lappend pair_centres [expr {$west + $sram_width + $channel_width + $sram_width / 2}]
}
set middle_pairs [expr {int(($middle_east - $middle_west) / $strap_pitch_m9)}]
set middle_step [expr {($middle_east - $middle_west) / $middle_pairs}]
for {set pair 0} {$pair < $middle_pairs} {incr pair} {
  lappend pair_centres [expr {$middle_west + ($pair + 0.5) * $middle_step}]
}
foreach centre [lsort -real $pair_centres] {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $die_width -offset [expr {$centre - $pair_width / 2}] -number_of_straps 1
}

# via stacks from the rails to M9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

# SRAM supply pins on M4, reached from the M9 pair over each macro
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114

pdngen

# every rail piece, channel and SRAM must reach the M9 pins
# the platform gives M8 and M9 no resistance, which stops the grid analysis, so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
