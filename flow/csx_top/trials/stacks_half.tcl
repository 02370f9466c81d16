# Trial: as stacks_all.tcl, on every second M5 strap pair.
set stack_every 2
source flow/csx_top/trials/stacks_all.tcl
