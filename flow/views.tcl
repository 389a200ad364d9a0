source flow/settings.tcl
source flow/corners.tcl
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# one corner a session
# with several corners loaded the fast view takes the slow clock-to-output, which would hide hold misses at the top
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(VIEW_DB)

# settings of the router's own timer, given by the tools' make include
# the router times gate inputs that carry one signal as switching together (up to 21 ps off a min delay at SS),
# which sign-off's timer does not, so the views are written with that turned off
if {[info exists ::env(VIEW_TIMER_SETTINGS)]} {
  source $::env(VIEW_TIMER_SETTINGS)
}

# constraints without driving cells
# the driver on the clock port would be counted into every arc of the model, so the view is written from a copy
# of the mode's constraint files (the settings' func_sdc) without set_driving_cell, and the top supplies its own drivers
set lines {}
foreach sdc $func_sdc {
  set source [open $sdc]
  lappend lines {*}[split [read $source] \n]
  close $source
}
set view_sdc $view_dir/rubicon_rot_$corner.sdc
set sdc [open $view_sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $sdc

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name rubicon_rot_$corner $view_dir/rubicon_rot_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rubicon_rot.lef
}
file delete $view_sdc
