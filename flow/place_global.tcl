source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib
read_db $flow_dir/pdn.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

write_db $flow_dir/place_global.odb
write_def $flow_dir/place_global.def
