# SCAN FLOPS
# Every flop that joins a chain takes the scan flop of its drive and threshold, and its SE pin
# the scan_en net. The flop is made anew under its own name, because odb swaps a master only for
# one with the same pins. The kit's scan flop has QN only, like the plain one, so D and QN keep their
# nets. SI stays unconnected until the chains are stitched by location after global placement,
# since a tie cell on each flop would only be taken out again then.
# The TAP (reset asynchronously), the synchronizers and the lockup latches stay as they are.
set scan_exclude {u_tap.* *u_sync_* *stage1_q* *stage2_q*}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
      break
    }
  }
  if {$excluded} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr scan_count
}
puts "scan flops swapped: $scan_count"
