# low-power base of release 2.0 at 888 ps: the faster grade's settings with the base's own
source flow/grade_fast.tcl
source flow/grade_lp.tcl
