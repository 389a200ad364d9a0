# when the commit request reaches the clk domain, in the delivered layout at one corner: OpenSTA started clean reads
# the kit's Liberty of the corner, the delivered netlist, its parasitics and the functional SDC view, and prints the
# figures from which the interface's count of clk edges after the ring_clk edge that raises the request follows
#
# early window: the hold check of the synchronizer's first stage against the request, launched at ring_clk edge 0
# and captured at clk edge 0, with the crossing's hold exception taken out of a copy of the view and no hold
# uncertainty; a negative slack is the time by which a clk edge can come before the ring_clk edge at the ports and
# still take the new value (or go metastable)
# bound margin: the first stage's earliest clock arrival less the request flip-flop's latest; the crossing's bound
# of one clk period, counted from the launching clock pin, then brings the request to the first stage before the
# second clk edge after the ring_clk edge whenever the margin is not negative
foreach lib $::env(WINDOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(WINDOW_NETLIST)
link_design $::env(WINDOW_TOP)
read_spef $::env(WINDOW_SPEF)

set launch {u_ring.commit_req$_DFFE_PP_}
set first {u_ctrl.u_commit_sync.meta$_DFF_P_}

# the view without the hold exception on the first stage's D pin alone
set handle [open $::env(WINDOW_SDC)]
set text [read $handle]
close $handle
proc literal {text} {
  regsub -all {[][$^.*+?(){}|\\]} $text {\\&}
}
set pattern "(set_false_path -hold\\\\\\s+-to \\\[list )[literal "\[get_pins {$first/D}\]"]\\\\\\s+"
set count [regsub $pattern $text {\1} text]
if {$count != 1} {
  puts "commit-window: FAIL, the hold exception on $first/D was found $count times in $::env(WINDOW_SDC), not once"
  exit 1
}
set copy $::env(WINDOW_COPY)
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
read_sdc $copy
set_clock_uncertainty -hold 0 [all_clocks]

report_wns
set period [get_property [get_clocks clk] period]
set ends [find_timing_paths -rise_to [get_pins $first/D] -path_delay min]
if {[llength $ends] != 1} {
  puts "commit-window: FAIL, [llength $ends] hold paths to $first/D, not one"
  exit 1
}
set slack [get_property [lindex $ends 0] slack]
set start [get_full_name [get_property [lindex $ends 0] startpoint]]
if {![string match "$launch/*" $start]} {
  puts "commit-window: FAIL, the hold path to $first/D starts at $start, not at $launch"
  exit 1
}
set launch_late [get_property [get_pins $launch/CLK] arrival_max_rise]
set launch_early [get_property [get_pins $launch/CLK] arrival_min_rise]
set first_late [get_property [get_pins $first/CLK] arrival_max_rise]
set first_early [get_property [get_pins $first/CLK] arrival_min_rise]
set data_late [get_property [get_pins $first/D] arrival_max_rise]
set data_early [get_property [get_pins $first/D] arrival_min_rise]
foreach value [list $slack $launch_late $launch_early $first_late $first_early $data_late $data_early] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "commit-window: FAIL, a figure is missing or unset: '$value'"
    exit 1
  }
}
puts [format "commit-window: corner %s, clk period %.1f ps, request from %s" $::env(WINDOW_CORNER) $period $start]
puts [format "commit-window: ring_clk at the request flip-flop %.1f..%.1f ps, clk at the first stage %.1f..%.1f ps" \
  $launch_early $launch_late $first_early $first_late]
puts [format "commit-window: request rising at the first stage %.1f..%.1f ps after the ring_clk edge" $data_early $data_late]
puts [format "commit-window: early window %.1f ps, bound margin %.1f ps" [expr {-$slack}] [expr {$first_early - $launch_late}]]
puts "commit-window: done"
