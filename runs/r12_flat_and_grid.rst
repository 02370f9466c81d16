r12: flat timing, the top's grid, and the final runs
====================================================

This record covers the two items that r11 left open besides the command's own
ir rows: flat timing across the hierarchy (check-flat) and the project's drop at
the partitions' pins (check-ir-pins). Each class has the report lines, the
cause, the fix and the figures before and after, with every trial made. Trials
ran the named change on the top alone in a folder of their own, from the saved
stage that the change touches; their sign-off figures come from ``signoff run
--only`` on that layout, and flat figures from the project's flat session
(checks/flat_timing.tcl). The partition is not changed in r12.

Start
-----

From an empty build/ at commit 5dab7bd, ``make layout`` rebuilt both levels and
reproduced r11: flat timing at SS -13.6 ps (TNS -706.9 ps) and the partition's
whole sign-off ``SIGNOFF PASS csx_part: 29 passed``.

The command's ir rows, tried again
----------------------------------

The top's ``signoff run --only ir`` (sign-off 1.6d) on r11's layout, started
while the partition's whole run was still going, passed: 1.29% (VDD) and 1.27%
(VSS), with the note ``nothing fails under the pending row csx_top:ir:drop/VDD
... remove the row if its fault is mended``. Its solver script gives each
partition 0.0 W and its log a total of 63.8 mW, the top's own logic alone: the
partition's run had emptied build/signoff/csx_part, and the top's ir read each
partition's power as 0 W without an error, as it did once in r11. The same run
once the partition's run had ended (92.47 mW a partition, 434 mW in all)::

  fail drop/VDD: 2.4814 % (at most 1.9), 15.6 mV at u_part2 (383.205, 156.417)
  fail drop/VSS: 2.8989 % (at most 1.9), 18.3 mV at u_part1 (242.805, 156.033)

Each partition is still one node (u_part0 to u_part3 at the centres of their
outlines, 0.09247 W each in the solver's script), so the rows stay open as
``tool:`` rows. No figure of the first run is used.

Flat timing
-----------

Before (r11 layout, flat session func at SS)::

  FAIL setup_wns_ps func_SS -13.6 limit 0
  FAIL setup_tns_ps func_SS -706.9 limit 0
  pc_req_index[8] to u_readport.request_index_q[8]: input external delay from a clock at 372.1 ps
  (late), capture clock at 299.3 ps (early)

Diagnosis. The mean clock arrival, midway between early and late, of each group
of registers in the flat session at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - r11 (ps)
     - t8 (ps)
   * - the top's own
     - 11,098
     - 321.0
     - 347.6
   * - u_readport (pc_ port registers)
     - 796
     - 323.8
     - 355.0
   * - u_part0 / u_part1 / u_part2 / u_part3
     - 16,630 each
     - 355.0 / 360.0 / 341.5 / 350.9
     - 357.0 / 359.2 / 351.8 / 363.1
   * - all sinks
     - 77,618
     - 347.4
     - 356.3

The tree builder clocks each partition's pin so that the partition's registers
(its pin plus its view's 220.9 ps) fall near the latest of the top's
registers, not near their mean: at the tree stage the flow's timer put the
top's registers at 358.2 ps (late) and the partitions' at 380.4 ps, and routing
widened the gap from 22.2 to 31.3 ps. Flat timing counts every port budget
from the mean of all sinks, which the partitions' 66,520 registers hold near
their own, so the top's pc_ registers, about 30 ps ahead of it, lose that much
of their budget. The top's own sign-off, whose mean is its own registers',
passes.

Fix (commit a94801c, flow/lib/block_clock.tcl). After the tree is built, each
branch of the top's tree that holds registers but no partition is delayed, at
the point where it leaves a branch that leads to a partition, by the same
SLVT buffers, one a round, until the top's registers' mean reaches the
partitions' mean plus the 9 ps that routing was seen to shift them. A buffer
at the head of a branch delays its registers alike, and their paths among
themselves share it. Five branches, one BUFx4 each (23.3 ps at the tree stage).

.. list-table:: Trials (the top's own sign-off ``--only slack,electrical,clocks``; flat session)
   :header-rows: 1

   * - Trial
     - Change
     - Flat at SS / FF
     - Sign-off
   * - t1
     - delay buffers where the tool places them
     - met (setup 0.0 ps, a lockup latch; hold +15.8) / met (hierarchy skew 58.5 ps at SS)
     - slack 62 of 63: hold in shift at FF -0.36 ps, scan_in[1] to its first flop; clocks pass
   * - t1b
     - each delay buffer beside its load (t1's took 41 ps at FF driving 119 um)
     - met / met (hierarchy skew 70.2 ps)
     - slack 63 of 63; clocks 27 of 30: slew at TT 61.105 ps (at most 60) at
       u_parser.queue_data[2][75], 3 of 11,242 pins
   * - t8
     - t1b, the SRAM leaves one buffer size up, scan_in margin 15 ps, M9 at 2 um
     - met / met (hierarchy skew 57.0 ps at SS, 43.2 at FF)
     - slack 63 of 63, electrical pass; clocks in the recording run below

In t1b the slew at TT came on the leaf that takes an rx SRAM's clock pin after
the tree is built (64 registers and the SRAM on one BUFx12f; 80.4 ps at SS in
the flow's timer, where the tree aims at 72). The tree never saw that pin's
load, so each leaf that takes an SRAM now gets the next larger buffer (four
leaves at the top, BUFx12f to BUFx16f): 66.8 ps at SS in t8. The scan_in hold
miss of t1 shows that the flow and sign-off read the first flops of the top's
chains more than 10 ps apart, so that stage's margin is now 15 ps.

Partitions on a branch of their own (stopped). Taking the partitions' pins off
the tree builder's net and driving them from the clock port through a BUFx16f
and a tap at each pin left the tree builder a tree of registers alone: 483 to
502 ps at SS on r11's placement (skew 18.9 ps), against 142 to 357 ps with the
partitions on it. The trials stopped at the tree stage and the code was taken
out.

The top's grid
--------------

Before (r11 layout, check-ir-pins)::

  FAIL ir_pins_drop_pct VDD 2.037 limit 1.9   (12.84 mV at u_part2's worst M6-M7 via)
  FAIL ir_pins_drop_pct VSS 1.989 limit 1.9   (12.53 mV at u_part1)

Diagnosis. The bumps stand 50 um apart in a checkerboard, so each supply's feed
points lie on a 70.7 um diagonal, and the current of a partition's 92.5 mW
crosses up to 50 um of the M8 and M9 mesh before the M7 straps take it down to
the partition's M6 pins. Both layers had 1.6 um straps at 6.4 um, a quarter of
each layer for each supply.

.. list-table:: Grid trials (sign-off ir, ``tool:`` rows; the project's check at the pins)
   :header-rows: 1

   * - Trial
     - M8 / M9 straps
     - Sign-off VDD / VSS
     - check-ir-pins VDD / VSS
     - Placement and tree
   * - r11
     - 1.6 um at 6.4 / 1.6 um at 6.4
     - 2.48% / 2.90%
     - 2.04% / 1.99%
     -
   * - t2
     - 2.0 um at 6.0 / 2.0 um at 6.0
     - 2.08% / 2.39%
     - 1.63% / 1.46%
     - placement moved; tree 15 levels, registers at 484 ps (tree stage); flat setup at SS -11.4 ps on tx_tdata
   * - t4
     - 2.0 um at 6.4 / 2.0 um at 6.4
     - not run
     - not run
     - placement moved; tree 16 levels, registers at 490 ps (tree stage)
   * - t6, t7
     - 1.6 um at 6.4 / 2.0 um at 6.4
     - see below
     - see below
     - placement identical to r11's

The deck wants 1 um between M8 or M9 edges of 1 um or longer (M8.S.8, M9.S.8),
so straps of 2 um, the widest the kit allows, take a third of each layer for
each supply at 6 um. A wider M8 changes its via arrays into M7, which the
placer's routing estimate counts; from iteration 180 on the global placement
took another course, and the tree builder then built a deeper tree (t2, t4).
M9 touches only the bumps' feed points, so widening it alone left the
placement exactly as it was (t6). The grid is now M9 at 2 um, M8 as before
(commit a711a4e), and the bump feed points were written again from the new
straps (2,190 points).

With M9 at 2 um on the layout of t7 (t1b's tree), sign-off's ir read 2.30%
(VDD, 14.5 mV) and 2.77% (VSS, 17.4 mV) at u_part1's single node, and the
project's check at the pins::

  PASS ir_pins_drop_pct VDD 1.862 limit 1.9   (11.73 mV at u_part1's worst M6-M7 via)
  PASS ir_pins_drop_pct VSS 1.850 limit 1.9   (11.66 mV at u_part1)
  PASS ir_pins_drop_pct_sum x1.25 VDD 2.736, VSS 2.720 limit 3.0

The margin is 0.04 points. The wider M8 of t2 gave 1.63% and 1.46% but took
the placement and tree with it; a grid that widens M8 without moving the
placement was not found (t9: M8 at 2 um with its M7 vias held to t4's 21 rows
still moved the placement).

The partitions' power in the top's runs
---------------------------------------

A recording run of the top at commit a711a4e passed ir (``nothing fails under
the pending row``) with the solver's script giving each partition 0.0 W, and
its power check noted ``the power of fakeram7_64x28, fakeram_256x128, csx_part
is only what Liberty and power.macro_mw state``. The partition had been built
again after the tree change, identical but for the dates in its GDS, so the
partition's run on file no longer matched the partition's GDS, and the top's
run took the partition's power from its timing view, which states none. The
run was stopped and no figure of it is used. Fixes: the GDS is streamed
without dates (commit ed460df), so a layout built again gives the same bytes,
and the project's two IR checks now fail when the top's run counts less power
than its partitions' (commit e85db56; each seen failing on a made-up case).

Final layouts
-------------

``make layout`` at commit ed460df rebuilt both levels; the top's netlist and
DEF are t8's byte for byte, and the partition's DEF, netlist, SPEF, views and
LEF are r11's (its GDS differs in its dates alone, and is now streamed without
them).

Partition, release run (``signoff run --release``, 40 min 14 s, 8 cores, on
the rebuilt partition; it compares with r11's record)::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS csx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the final layouts (commit ed460df)::

  check-flat         PASS in func, shift and bist at SS and FF: setup 0.0 ps (a lockup latch's
                     borrowing), hold +15.1 ps at SS and +2.5 ps at FF; shift setup +406.6 ps
  check-skew         PASS 17.7 ps a partition, 57.0 ps across the hierarchy (SS); 15.9 and 43.2 (FF);
                     insertion 320.4 to 377.5 ps, mean 356.3, at SS
  check-hold         PASS 0.0066 (partition), 0.0439 (top) of cell area, limit 0.07
  check-slvt         PASS 0.1249, 0.2440, limit 0.35
  check-scan         PASS balance 0.0014, no unchained scan flop
  check-utilization  PASS 0.6366 (limit 0.63-0.65)
  check-channels     PASS 9.99 um, no rows, no cells
  scan-sim           24 chains and 112 chains, 0 mismatches
  gate-checks        reset-xcheck, read latency 7 cycles, March C- under the TAP: PASS on RTL and netlist
  equiv              partition EQUIVALENT (62.7 s); top INCONCLUSIVE (exit 2, no relation between
                     the registers found, 691.8 s) in a first run with the machine loaded about
                     17 jobs on 15 cores, then EQUIVALENT (37.8 s) on the same netlist and job

Every own check's failing case failed as it must. The top's proof is listed
as a weakness: one of two runs on the same netlist ended without an answer.

Top, recording run (``signoff run --record``, 8 cores, on the layout of commit
ed460df, after the partition's release run)::

  PASS  slack        63 of 63 items passed
  PASS  clocks       30 of 30 items passed
  PASS  electrical   19 of 19 items passed
  PASS  power        5 of 5 items passed
          note: each csx_part counts with the 92.47 mW of its own run
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.303 % (at most 1.9), 14.5 mV at u_part1 (242.805, 156.417) [open: tool: ...]
          fail drop/VSS: 2.7678 % (at most 1.9), 17.4 mV at u_part1 (242.805, 156.033) [open: tool: ...]
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_slots_per_tone=72 bench_read_latency=6 synth_cells=32828 die_area_um2=1.9538e+05
           core_area_um2=1.9134e+05 cell_area_um2=8381 wire_length_um=1.3674e+06 power_mw=433.58
           period_ns=0.709 setup_slack_ns=0 hold_slack_ns=0.001469 timed_endpoints=87931
           exceptions=50 excepted_endpoints=838
  SIGNOFF OPEN csx_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The run took 75 min 58 s. Every other check passed (lock, size, placement,
structure, grid, design, crossings, equiv, bench, parasitics, corners,
coverage, macros, lvs, gatesim, rtl, routing, exceptions, constrained, sdc).
Worst slack at the top: setup at SS 0.0 ps (u_packer.tone_queue[2][17] to
scan_lockup_end_10), pc_rsp_data outputs +35.4 ps, hold at FF +1.5 ps (func and
shift, u_input.pin_data[139] to pin_data[142]/SI); port skew 27.4 ps at SS
against 35.45; clock slew 52.3 ps at TT (57.2 in r11), on the rx SRAM's leaf
that now has the larger buffer. Mutants 90% and 85%, coverage 100% of lines and
branches, power 433.6 mW over the workload at SS.

Own IR checks on the same runs::

  check-ir-pins      PASS ir_pins_drop_pct VDD 1.862, VSS 1.850 limit 1.9;
                     PASS ir_pins_drop_pct_sum x1.25 VDD 2.736, VSS 2.720 limit 3.0
  check-ir           FAIL ir_drop_pct_sum x1.25 3.867 limit 3.0 (listed, tool:); the top's
                     433.58 mW holds its four partitions' 369.87 mW

The top's ``--release`` run was not made in r12, for want of time in the
session; r11's release run of the top failed on the ir rows alone. The hand-off views are described below.

Hand-off
--------

``make handoff HANDOFF_RUN=r12`` wrote the views of both levels from these
layouts into build/handoff, then ``make handoff-check`` and
``make handoff-check-fault`` ran on them:

::

  handoff            build/handoff/manifest: 42 views
  handoff-check      24 of 24 figures within 0.001 ps of sign-off's worst setup and hold
                     (both levels, func, shift and bist, SS and FF), for example
                     PASS hold_ps csx_top func FF hand-off 1.469 sign-off 1.469 difference +0.000 limit 1.0
  handoff-check-fault FAIL setup_ps csx_part func SS hand-off -7.536 sign-off 2.464 (a budget moved
                     by 10 ps), as it must
