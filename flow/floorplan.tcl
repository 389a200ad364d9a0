source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib

read_verilog $::env(NETLIST)
link_design $::env(TOP)

# die and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macros
# each buffer's two SRAMs face each other across its channel: the west one is mirrored (MY) so that its pins come to its east edge
set block [ord::get_db_block]
set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set path [split [$inst getName] .]
  set buffer [lindex $path 0]
  if {![info exists buffer_west($buffer)]} {
    error "macro [$inst getName] is in no known buffer ($buffer_order)"
  }
  if {[string match *lo* [lindex $path 1]]} {
    set x $buffer_west($buffer)
    set orientation MY
  } else {
    set x [expr {$buffer_west($buffer) + $sram_width + $channel_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed_macros
}
if {$placed_macros != 2 * [llength $buffer_order]} {
  error "found $placed_macros SRAMs, expected [expr {2 * [llength $buffer_order]}]"
}

# scan pins
# chain i enters on the west edge and leaves on the east edge at the same height, so the chains can be stitched in horizontal bands
set chain_spacing [expr {$die_height / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set y [expr {($chain + 0.5) * $chain_spacing}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
}

# other pins
# the pin placer orders pins by the netlist, so a grade that must fit release 1.0's place on the chip repeats
# release 1.0's positions from a list instead
if {[info exists pin_positions]} {
  source $pin_positions
} else {
  foreach {side patterns} $pin_sides {
    set ports [get_ports [lsearch -all -inline -not -glob $patterns scan_*]]
    if {[dict exists $pin_spans $side]} {
      lassign [dict get $pin_spans $side] begin end
      set_io_pin_constraint -pin_names $ports -region $side:$begin-$end
    } else {
      set_io_pin_constraint -pin_names $ports -region $side:*
    }
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0
}

# taps
# every row piece gets a tap cell at each end, which also covers the short rows in the buffer channels
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/scan_swap.tcl

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
