# Trial: stacks_all.tcl together with adjust_m2.tcl.
source flow/csx_top/trials/adjust_m2.tcl
source flow/csx_top/trials/stacks_all.tcl
