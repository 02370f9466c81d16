r08: first routed pass and the top's routing
============================================

This record covers the first layouts of both levels through detailed routing, the
first whole sign-off run of the partition, and the changes that took the top from
a failed global route to a near miss. Figures of the final runs are in r09.

Partition, first whole sign-off run
-----------------------------------

The partition routed without router violations on commit 6a59239 (WNS 0.0 ps,
hold +8.1 ps at SS and +2.7 ps at FF by the router's own extraction). The whole
``signoff run`` then passed 22 checks (among them drc, lvs, equiv, rtl,
crossings, mutants at 86.7% and 90.0%, coverage at 100% of lines and 97.6% of
branches, and power at 90.4 mW) and failed six::

  FAIL  structure   24 latches not listed under [[allow]] what = "latch": u_scan_lockup[0].u_cell ...
  FAIL  gatesim     csx_packer.sv:680: Assertion failed ... fails from seed2, seed3
  FAIL  ir          drop/VDD: 0.50556 % (at most 0.5); drop/VSS: 0.54 % (at most 0.5)
  FAIL  slack       setup/bist/SS: -0.034322 ns, u_bist.mem_wdata[63]$_DFF_P_/QN to u_store.u_bank1_sram2.u_macro/wd_in[63]
  FAIL  electrical  slew/func/SS: 7 pins over; worst rebuffer289/A 0.3234 ns (at most 0.32)
  ERROR record      runs/signoff.csv has no row for csx_part

What followed:

* The lockup latches are listed as allowed latches.
* The assertions fired in runs that start from random states before the reset
  synchronizer had acted. Each module with assertions now arms them at its first
  reset.
* The M5 straps of the partition went from a 5.4 um to a 2.7 um pitch; the drop
  peaked on the cell rails halfway between straps. A second run passed ir.
* The flow repaired only the functional mode, so BIST-only paths were never
  repaired. The flow now times BIST with the functional mode (the case analysis
  on bist_mode is lifted inside the flow, and no path starts from the mode bit).
* Sign-off's extraction read up to 20% more slew and 4 ps more setup than the
  router's, so the routed repair keeps 20% of slew and 5 ps of setup in hand. A
  second run on an intermediate flow still missed slew by 39 ps on one net of 15
  loads and setup by 3.9 ps at cin_data; it was stopped after ir passed.

Top, routing
------------

The first top layouts missed badly. The first global route overflowed
(200% near (62.7, 293.0) um): the receive buffer SRAMs stood in the
north-west corner and left two 9 um lanes for the 384-bit channel broadcast on
its way into the north strip. The long bus hops were built of weak repeaters, and
the directory lookup and the broadcast registers were placed at the wrong end of
their hops. Each row below is one routed run of the top against the same
partition views; the WNS is the router's, at SS.

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - SRAMs in the north-west corner
     - global route failed
     -
     - overflow at the corner of partition 0
   * - receive SRAMs to the south-west, adjustments 0.3 (M2, M3) and 0.15
     - -339.3
     - -158.1
     - bist_mode synchronizer to the SRAM muxes (a flow artifact, since fixed)
   * - SRAMs at mid-height, bus registers held between partitions 1 and 2
     - -154.0
     - -19.0
     - u_parser.lookup_entry_q to entry_in_store
   * - lookup registers held above the directory
     - -9.1
     - -0.02
     - pc_req_valid to the read port
   * - lookup registers held halfway, chain-end latches beside the last flop
     - -54.5
     - -0.57
     - pc_req_index to request_index_q
   * - hold margin 0 at the tree stage, 2 ps at global route
     - -4.7
     - -0.07
     - response_data_q to pc_rsp_data
   * - scan flops may be sized
     - -103.6
     - -19.4
     - pc_req_index (seven hold buffers, 240 ps)
   * - no hold repair before routing
     - -13.8
     - -1.6
     - tx_tready to tx_data_q

The remaining misses are port paths. Sign-off derates every clock path by 5%
each way, and a port path gets no reconvergence credit between its reference
register and its own register, so each loses a tenth of the top's clock latency
on setup and again on hold. With about 620 ps of latency that was about 60 ps a
side, and the hold buffers that the -min 0 budgets of pc_, ch_, tx_ and rx_ then
need can leave no room for setup. An ECO round (repair on the routed database
for any gain) gained nothing on the last run. Building the tree of buffers up to
x24 brought the top's estimated latency from 525-733 ps to 365-540 ps and the
top's setup after the tree from -42.8 ps to 0.0 ps; the final runs in r09 are on
that tree.

Not done here: the top's whole sign-off run, which waited for the final
partition.
