source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib
read_db $flow_dir/pdn.odb
foreach sdc $func_sdc {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# every endpoint timed, but the scan inputs of flip-flops whose chains are stitched after this stage
with_output_to_variable setup_report {check_setup -verbose}
set unconstrained {}
foreach line [split $setup_report "\n"] {
  set pin [string trim $line]
  if {[regexp {^\S+/[A-Za-z0-9_]+$} $pin] && ![regexp {/(SE|SI)$} $pin]} {
    lappend unconstrained $pin
  }
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
}

# macros inside the die and apart from each other
set block [ord::get_db_block]
set die [$block getDieArea]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] $macro_master]
foreach entry $macros {
  set box [[lindex $entry 0] getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [[lindex $entry 0] getName] lies outside the die"
  }
  foreach other $macros {
    set second [[lindex $other 0] getBBox]
    if {[lindex $entry 0] ne [lindex $other 0] && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "macros [[lindex $entry 0] getName] and [[lindex $other 0] getName] overlap"
    }
  }
}

global_placement -timing_driven -density $place_density

write_db $flow_dir/place_global.odb
write_def $flow_dir/place_global.def
