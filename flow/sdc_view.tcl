# SDC view of one mode, written by the router's timer once it has read the mode's constraint files on the delivered
# database with its parasitics, so that the view holds the period, every port delay and every exception as
# numbers and object names, and no variable of the flow or call of the sign-off helper
source flow/settings.tcl
source flow/corners.tcl
set mode $::env(SDC_MODE)
set out $::env(SDC_VIEW_RAW)
file mkdir [file dirname $out]

switch -- $mode {
  func { set files $func_sdc }
  shift { set files $shift_sdc }
  default { error "sdc view: SDC_MODE is '$mode', not func or shift" }
}

# all three corners, so that the budgets' reference pin is the register clock pin nearest the mean arrival at each
read_corners {SS TT FF}
read_db $::env(VIEW_DB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
set ::clock_tree_built 1
foreach sdc $files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out

# the files read, in order, for the view's header and the check of the mode's list
set list [open [file rootname $out].files w]
puts $list [join $files \n]
close $list
