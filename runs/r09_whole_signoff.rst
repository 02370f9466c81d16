r09: whole sign-off of both levels, and what it called for
=========================================================

This record covers the first whole ``signoff run`` of the top on the r08 layouts,
the second one of the partition, the diagnoses of their misses, the trials that
tested each fix on a copy of the project, and the final runs. Every trial below
is a full flow run of the named change from the sources; figures are the
flow's own at the router's extraction unless a row names sign-off.

First whole runs (commit d12537a)
---------------------------------

The partition passed 26 checks and failed one::

  FAIL  slack   hold/func/FF: -0.002185 ns (at least 0), rin_data[93] to rin_data_q[93]$_DFFE_PP_/D;
                49 of 34076 endpoints miss, by 0.03544 ns in all   (shift and bist alike)

The top passed 24 checks and failed five::

  FAIL  structure  unread_input: 8 unread inputs not listed under [[allow]]: apb_penable, apb_pwdata[12] ...
  FAIL  crossings  unlisted/func: scan_lockup_end_2 (clk_apb) to scan_out[2] (clk_core)   (bist alike)
  FAIL  slack      hold/shift/FF: -0.004086 ns, scan_in[3] to u_directory.dir_rdata[21]$_DFF_P_/SI
  FAIL  ir         drop/VDD: 3.5546 % (at most 1.9), 22.4 mV at u_directory.u_dir_sram.u_macro
                   drop/VSS: 5.6425 % (at most 1.9), 35.5 mV at u_directory.u_dir_sram.u_macro
  FAIL  levels     csx_part: no run of its own has judged this GDS

The levels miss was an ordering fault of the run itself: the partition's GDS was
written again (same flow, new file) after its own run had judged it. The final
runs below build every level first and run the partition before the top.

The project's flat timing of the same layouts (``make check-flat``) failed at the
top's ports::

  func SS  setup -41.3 ps  pc_req_valid to u_readport.request_valid_q   (TNS -4,975.8 ps)
  func FF  hold   -8.1 ps  u_readport.response_data_q[356] to pc_rsp_data[356]
  shift FF hold  -13.1 ps  the same path

Diagnoses and fixes
-------------------

Partition hold at the input ports.
  The failing registers are input port registers at the core edge, clocked
  28 ps after the reference register at FF, behind one input buffer and the
  enable mux: about 20 ps of data path. The routed repair reported that more
  hold margin there would cost setup (the buffer it adds at D also delays the
  register's enable), and that the rows beside the registers were packed. The
  tree stage's estimate had these registers at +10 ps, sign-off at -2 ps. The
  flow now keeps eight free sites beside each input port register through
  placement, repairs hold with 6 ps in hand at the tree stage, and puts a
  buffer of its own on a port's data, after the input buffer and ahead of the
  mux, where the register keeps less than 15 ps of hold slack at the tree
  stage. That buffer is held against later repairs (a first trial lost all
  508 of them to setup repair) and is SLVT: an RVT buffer took 34 ps at SS, and
  the registers then missed setup by 14.4 ps.

Top crossing at scan_out[2].
  The chain stitcher took the largest clock tree first in each chain, so
  chain 2 ended on APB flops and its end latch was clocked by clk_apb. Chains
  now take the smallest tree first and end in the core tree.

Top hold from scan_in in shift.
  The routed repairs read the functional constraints, where the scan_in paths
  are false paths, so no stage after the tree saw them. The first flop of each
  of the top's own chains now gets 10 ps of extra hold uncertainty in the shift
  session, for a second hold repair there. A first attempt by false paths on
  everything else removed every port path too (an input delay with a reference
  pin counts as starting at the reference register).

A harmful shift-mode setup repair.
  The shift session repaired setup (added in r08 for the chain-end latches).
  It times the functional paths at the 10 ns scan clock, and it resized 14,525
  top cells for area, which took 707 hold buffers and left the top's global
  route at -64 to -97 ps. The repair is gone; the top's end latches now stand at
  their scan_out pins instead, so the long wire from a chain's last flop has the
  whole shift cycle.

Top IR drop.
  The drop map showed under 8 mV over most of the top after one change and two
  hot spots before it: the north-east corner and the directory SRAM, fed along
  1.6 um M8 and M9 straps at a 25 um pitch (0.4 ohm a square in sign-off). The
  bump model also gave each rail a 50 um grid of its own, twice the bumps that a
  50 um pitch allows. The fixes, each judged by ``signoff run --only ir`` on a
  trial layout:

  .. list-table::
     :header-rows: 1

     * - Grid
       - VDD
       - VSS
       - Worst place
     * - M8/M9 at 25 um, two bump grids (r08)
       - 3.55%
       - 5.64%
       - directory SRAM
     * - M8/M9 at 6.4 um, one 14 x 7 checkerboard, points under each pad
       - 2.72%
       - 3.07%
       - directory SRAM (rest under 8 mV)
     * - as above, M6 at 1.35 um over the SRAMs, joined to M7
       - 1.88%
       - 1.81%
       - directory SRAM

  The directory SRAM is 6 um high, so the core grid gave it one M6 strap of
  each supply, and its one M6-M7 via stack carried 5 mA.

Flat port timing.
  In flat timing the ports' budgets count from the mean of all registers, the
  partitions' 66,520 included; at the top's own sign-off, from the mean of the
  top's 11,098. The partitions' registers were clocked 41 ps after the top's
  (medians 500 and 459 ps at SS), so the top's port registers lost 41 ps on
  input setup and on output hold in flat timing. After the changes above the
  offset fell to 12 ps (medians 489.5 and 477.6 ps) in a trial, whose flat
  timing read func SS setup -2.4 ps (tx_tready to tx_data_q[14]) and met the
  rest; in the final layout it is 7.6 ps, and flat timing misses by 15.1 ps on
  the pc_ paths (below). A trial that estimated clock wires as M6 instead of M5 changed
  nothing: the tree builder prices the trunks by their routing layers.

Further misses found on the way
-------------------------------

* The partition's port buffers at first took RVT cells: setup then missed by
  14.4 ps at SS (trial, flow timing), so they are SLVT.
* The top's chains, taking the smallest tree first, began on APB flops: the
  constrained check found a crossing from scan_in[2] (clk_core) to
  u_apb.wdata_q[5] with no bound. Each chain now opens and ends in the core
  tree, with the other trees between the halves of its snake.

Final runs
----------

The partition was run at commit 92ab679 (its layout is unchanged by the later
commits, which touch only the top's chains and the records; a rebuild at
9816fab gave the same DEF, netlist, SPEF, LEF and Liberty, byte for byte). The
top was run at commit 9816fab, with the partition's views of that build.

Partition, ``signoff run signoff/csx_part.toml``::

  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  coverage     6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS csx_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  setup_slack_ns=0.003551 hold_slack_ns=0.004169 ir_drop_pct=0.321 power_mw=91.18
  lines_percent=100.0 branches_percent=100.0 mutants_percent=86.7 control_mutants_percent=90.0
  router_violations=0 drc_violations=0 utilisation_pct=61.65 clock_skew_ns=0.024

Top, ``signoff run signoff/csx_top.toml``::

  FAIL  slack    setup/func/SS: -0.009098 ns (at least 0), pc_req_valid to u_readport.request_valid_q$_SDFF_PP0_/D;
                 10 of 24992 endpoints miss, by 0.05774 ns in all
                 setup/bist/SS: -0.007039 ns, pc_req_index[1] to u_readport.request_index_q[1]$_DFF_P_/D; 9 endpoints
  FAIL  clocks   port_skew/func/FF/clk_core: 0.036741 ns (at most 0.03545), u_input.pin_tone[1]$_DFF_P_/CLK at 0.3049,
                 mean 0.3417; 22 of 1078 port registers over   (bist alike)
  FAIL  ir       drop/VDD: 3.0097 % (at most 1.9), 19 mV at u_part0 (127.413, 167.757)
                 drop/VSS: 2.9206 % (at most 1.9), 18.4 mV at u_part1 (267.813, 167.373)
  PASS  drc, lvs, routing, crossings, constrained, structure, electrical, levels, mutants, coverage, gatesim, ...
  SIGNOFF FAIL csx_top (not signed off): 26 passed; failed: ir, slack, clocks

  setup_slack_ns=-0.009098 hold_slack_ns=0.005037 ir_drop_pct=3.010 power_mw=429.5 (the four partitions included)
  mutants_percent=90.0 control_mutants_percent=85.0 lines_percent=100.0 branches_percent=100.0
  router_violations=0 drc_violations=0 clock_skew_ns=0.054 port_skew_ns=0.037

The run read signoff/pending before its last three rows were written, so it
ends FAIL, not OPEN; all three failing checks are listed there now. The ir
figures are the first of the top to take the partitions' 91.2 mW each (from the
partition's own report): the trial runs of the grid above had the partitions at
0 mW and the top at 66 mW. The report lists one supply node for each partition,
where its whole current enters and the drop peaks; the rest of the top reads at
most 12.4 mV (1.97%), at the directory SRAM. The project's sum of both levels
(``make check-ir``) is 0.321% + 3.010% = 3.33%, 4.16% at 1.25 times the
workload power, against 3%, and fails.

The top's ``make check-flat`` etc. below ran on this layout.

The project's own checks on the same layouts (``make check-flat check-skew
check-hold check-slvt check-scan check-utilization check-channels``, run again
on the final top; the same figures came from CI's clean build) passed but for
flat setup at SS:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - flat timing, func SS setup / FF hold
     - -15.1 ps (TNS -170.4 ps) / +3.0 ps
     - 0
   * - flat timing, shift SS setup / FF hold
     - +169.8 ps / +3.1 ps
     - 0
   * - flat timing, bist SS setup / FF hold
     - -13.2 ps (TNS -151.6 ps) / +3.0 ps
     - 0
   * - skew inside a partition (SS / FF)
     - 20.1 / 18.6 ps
     - 60 ps
   * - skew across the hierarchy (SS / FF)
     - 50.2 / 53.6 ps
     - 120 ps
   * - insertion delay, flat (SS / FF)
     - 440.6 to 490.8 ps, mean 468.9 / 294.5 to 348.1 ps, mean 320.7
     -
   * - hold-buffer area (partition / top)
     - 0.48% / 6.26%
     - 7%
   * - SLVT share of cells (partition / top)
     - 12.9% / 24.0%
     - 35%
   * - scan chain balance (partition / top)
     - 0.14% / 0.14% (24 chains of 692-693, 16 of 697-698)
     - 2%
   * - partition utilization
     - 55.2%
     - 64%
   * - channels between partitions
     - 9.99 um, no rows, no cells
     - 12 um

The flat misses are the paths that the top's own sign-off missed:
pc_req_valid to u_readport.request_valid_q (-15.1 ps) and pc_req_index to
request_index_q. Flat timing counts the ports' budgets from the mean of all
77,618 sinks, the top's sign-off from the top's 11,098 registers; in the final
layout the partitions' registers are clocked 7.6 ps after the top's (medians
469.9 and 462.3 ps at SS), which the flat figure adds to sign-off's miss. An
earlier run of these checks on the layout of commit a3fbc52, before the last
stitching change, had met in every mode (func SS 0.0 ps, FF hold +0.6 ps).

Simulations and proofs on the final netlists (``make scan-sim gate-checks
equiv``), each with its failing case seen to fail:

* scan shift, partition: 24 chains, 1,450 cycles, 36,352 samples, 0
  mismatches; top (its 16 chains and the partitions' 96 through it): 112
  chains, 1,460 cycles, 171,730 samples, 0 mismatches. A cut chain failed
  (762 and 1,524 mismatches).
* four-state reset, RTL and netlist, three reset orders: no control output
  unknown after reset (scan_out is left out on the netlist, where 103 of 112
  bits stay unknown until the chains are shifted).
* read latency on the routed netlists: 1,828 reads, largest 7 cycles from the
  first cycle of pc_req_valid (limit 7).
* March C- under TAP control over all 29 SRAMs, RTL and netlists: BISTSTAT
  done, no fail bit, 3,667 clk_core cycles.
* equivalence: the partition's final netlist (27 s) and the top's proved equal
  to their RTL; the netlist with one gate changed was found unequal (exit 1).
