r14: the top's grid drawn to sign-off's IR model
================================================

r14 redraws the top's supply grid so that sign-off's own ir figure meets the top's 1.9% share,
and places the root of the top's clock tree, which the new placement needed. The RTL, the
partition and its views are unchanged: ``make layout`` rebuilt the partition to the same final
netlist (sha256 837453248b9e) and the same views, and only the top's layout is new.

How sign-off's analysis feeds the partitions
--------------------------------------------

The command runs the layout tool's power-grid analyser with each partition's power on its
instance. The analyser gives a hardened instance one node and joins it, through a fixed
1 mOhm terminal connection each, to a node at the midpoint of every pin shape of the net, that
is of each of the partition's 45 M6 straps of each supply. Each pin's share of the current
enters the top's grid at that midpoint, and the reported figure is the instance node's voltage,
which stands within microvolts of the midpoints. The current is spread over every pin, not drawn
at one node: the earlier ``tool:`` rows in signoff/pending (r09 to r13) misread the analysis,
and the misses were design misses. The drop that the top's grid has to carry is therefore the
drop from the bumps to the midline of each partition's pins, along the 0.288 um M6 pin metal from
each midpoint to the nearest M7 via included. check-ir-pins takes the voltage at the M6-M7 vias
beside each midpoint, so it leaves out that pin metal; the partition's own analysis feeds its
pins as ideal, so no other figure counts that metal either.

r12's current files (VSS at u_part1, midline x = 242.805 um) show it::

  M6,240.7600,153.3330,M6,242.8050,153.3330,2.216e-03
  M6,242.8050,153.3330,M6,251.5600,153.3330,8.514e-04
  M6,240.7600,158.7330,M6,242.8050,158.7330,2.490e-03

Each VSS pin carries 2.2 to 2.5 mA from its midpoint 2.05 um west to the VSS strap at
x = 240.76 and 0.8 mA 8.76 um east; each VDD pin 2.3 to 2.9 mA 0.96 um west to x = 241.848. The
partitions stand 140.4 um apart, 13 of the 10.8 um M7 pitches, so every partition's midline falls
at the same place against the M7 pairs.

Estimate
--------

From r12's current files and the resistances that the command gives the solver (M6 0.38, M7,
M8 and M9 0.401 ohm a square; V6 and V7 8.2, V8 6.3 ohm a cut):

.. list-table::
   :header-rows: 1

   * - Change
     - Reasoning
     - Estimate
   * - M7 straps on each partition's pin midline
     - The M6 run from the midpoint to the via goes: 2.05 um at 1.32 ohm/um and 2.2 to 2.5 mA
       on VSS, 0.96 um and 2.3 to 2.9 mA on VDD. Only one supply can have its strap on the
       midline; the other gets a strap 0.70 um to each side of it (two 0.93 ohm runs in
       parallel, about 3.3 mA a pin)
     - VSS centred: VSS -5.9 to -6.7 mV (-0.9 to -1.1 points), VDD -3 mV plus 1.5 mV for its two
       side straps (about -0.25 points)
   * - All the M6-M7 cuts that the rules allow
     - r12's crossings already carry 4 x 7 cuts at the 0.078 um pitch that the deck's 45 nm V6
       spacing leaves in a 0.544 x 0.288 um crossing (0.29 ohm)
     - none
   * - M8 at the pins' 5.4 um pitch
     - At 6.4 um a pin's current runs up to 3.2 um along the 0.544 um M7 strap (0.74 ohm/um,
       about 1.3 mA over 1.6 um on average) before it meets M8. With each pin in the 1 um gap
       between its row's two M8 straps, 0.31 um from its own strap's edge, the run is 0.3 um
     - about -1.2 mV (-0.2 points) on each supply
   * - M8 at 2 um (r12's trial t2)
     - r12 measured it at the pins
     - -0.4 to -0.5 points

The estimate was then checked on r12's own layout: the command's solver script for r12's ir
(build/signoff/csx_top/ir/NET.tcl, the power of every instance as sign-off gave it) was run on
r12's routed top with only the supply grid drawn again, and with bump feed points written again
by bumps.py's rule where M9 moved. This reproduced r12's figures exactly on r12's own grid
(2.30% and 2.77%), and each grid below took about six minutes. These are estimates made with the
command's solver outside a sign-off run; the layouts' figures are those of ``signoff run``
further down.

.. list-table:: Grid trials on r12's layout (the command's solver; VDD / VSS, worst partition)
   :header-rows: 1

   * - Trial
     - Grid
     - VDD
     - VSS
   * - r12
     - M7 pairs at 10.8 um, M8 1.6 um at 6.4, M9 2 um at 6.4
     - 2.30% (u_part1)
     - 2.77% (u_part1)
   * - t1
     - a VSS strap on each midline, VDD straps 0.16 um to each side
     - 2.05% (u_part2)
     - 1.82% (u_part1)
   * - m8w
     - r12 with M8 2 um at 6.4
     - 2.08%
     - 2.56%
   * - t2
     - t1 with M8 2 um at 6.4
     - 1.84%
     - 1.59%
   * - t3
     - t1 with M8 1.7 um at 5.4, each pin pair in a 1 um gap
     - 1.78% (u_part2)
     - 1.56% (u_part1)
   * - t9a, t9b
     - t3 with M9 at 6.104 um (23 to the partition pitch), a VDD (a) or VSS (b) strap over the
       midline
     - 1.76%, 1.79%
     - 1.49%, 1.46%
   * - t12
     - t9a with a grid for each partition
     - 1.55% (u_part1)
     - 1.50% (u_part1)
   * - t13
     - t12 with the midline straps' supplies swapped over the upper half of each partition
     - 1.51% to 1.64%
     - 1.54% to 1.63%

Sensitivity on t3 at u_part2's VDD node (11.2 mV), each layer's resistance set near zero in
turn: M8 took 6.8 mV off, M9 3.9, M7 2.9, and the V6 to V8 cuts 1.8. The partition's own M6,
set near zero, took 9.6 mV off, since the pins then spread the current over the whole outline.

Three findings shaped the grid:

- In t1 to t9, u_part2 carried only one of its two VDD side straps. One grid for all four
  partitions places the straps from each instance's origin, and 140.4 um is not a whole number of
  M7 grid steps (0.032 um), so u_part2's right-hand strap was snapped to 0.128 um from the VSS
  strap and the grid builder left it out. VDD at u_part2 read 0.2 to 0.3 points worse than at
  the other partitions. One grid for each partition, with the straps placed on the M7 grid
  (t12), gave every partition both straps.
- The grid builder keeps only one of two stripe sets of a layer and pitch in one grid, so each
  midline strap has a pitch of its own (200, 201 and 202 um, longer than the partition). M8 with a
  wider strap for one supply than the other (trial t10) could not be drawn for the same reason,
  and gaps of 0.064 and 0.096 um beside the midline strap were left out too (t5).
- Swapping the midline straps' supplies over the upper half of each partition (t13, with either
  M9 placement) gave 1.51% to 1.64% on VDD and 1.54% to 1.63% on VSS, no better than t12's worse
  supply, and was not taken.

The grid of t12 was taken (flow/csx_top/pdn.tcl, doc/plan.rst, "Power grid").

The layout on the new grid
--------------------------

The grid changed the top's global placement (47,965 of 57,545 common cells moved, median
1.2 um, 5,165 over 20 um), though the registers' spread by region stayed the same (centroid
289.7, 207.5 um against 289.6, 207.6). The tree builder then put its own root 210 um east of the
clock port and ran a trunk of single-fanout buffers back west: 18 levels, registers at 540 ps at
the tree stage, against r12's 11 levels and 357 ps. The register branches' delay
(flow/lib/block_clock.tcl) balanced the levels on that tree too (registers 561.6 ps, the
partitions' registers 547.5 ps), and sign-off's setup passed in every mode, but its 5% derate on
the longer insertion left hold at FF short at the input ports::

  fail hold/func/FF: -0.00643 ns (at least 0), pc_req_index[6] to u_readport.request_index_q[6]$_DFF_P_/D; 35 of 24982 endpoints miss, by 0.1335 ns in all
  fail hold/shift/FF: -0.011641 ns (at least 0), scan_in[1] to u_parser.header_slot[1][2]$_DFFE_PP_/SI; 35 of 36148 endpoints miss, by 0.1441 ns in all

pc_req_index had 9.4 to 12.8 ps of setup at SS, so a hold buffer could not pay for itself there.
Trials at the tree stage on the same placement: r12's grid on r12's placement rebuilt r12's
tree exactly, and r14's grid on r12's placement too, so the grid itself does not steer the
tree; a larger -max_skew (65 and 80 ps) left it at 18 levels; the registers alone, without the
partitions' clock pins, still gave 17 levels. A root buffer placed by the flow above the clock
port, in the south strip's top row (310.6, 36.45 um, where r12's tree had its own root), gave 12
levels and 371 ps when the root's net came first in the builder's list, and 17 levels when the
APB clock's port came first, since that port then took the 82 APB registers behind the clock
mux. The flow now places the root, lists its net first and builds the clock muxes' outputs in a
second pass (flow/lib/cts.tcl, flow/csx_top/settings.tcl). On that tree the flow's final report
reads setup -1.0 ps and hold at FF +4.1 ps, and sign-off's slack passed (below).

Global routing before detailed routing ended over the adjusted capacity (the 0.3 and 0.15
reserves of flow/csx_top/settings.tcl), with free tracks on every edge::

  [INFO GRT-9010] 84 gcell edges exceed the adjusted capacity by 84 tracks; all have free tracks.
  [INFO GRT-9010] 134 gcell edges exceed the adjusted capacity by 134 tracks; all have free tracks.

(first route, then after the repair at global route). Of the 113 entries in the congestion
report after the repair, 27 lie at the directory SRAM's west edge, where all its pins are
(x = 304.4 um, y = 23 to 38 um), 15 more over and beside the SRAM (vertical, x = 304.9 to 316.4
um), 18 in one column over u_part1's pin groups near x = 201.8 um (both strips) and 7 near
u_part1's midline (x = 245.1 um); the other 46 are spread along both strips. The columns look like pin access, but that was not shown; r12's route ended 65 over on 65
edges with its worst columns in the same places. The detailed router left no
marker. No fix was made, and detailed routing ran with the overflow.

Sign-off and own checks
-----------------------

On the layout of commit c2e1e27 (the commits up to 24c6336 change no layout file; top netlist sha256 7bb474111ec6; a second checkout at commit
bd27231 rebuilt the top with the same netlist and DEF), ``signoff run signoff/csx_top.toml -j 8
--record`` (signoff 1.6d) gave::

  PASS  equiv        6 of 6 items passed, 728 s
  PASS  slack        63 of 63 items passed, 1324 s
  PASS  ir           2 of 2 items passed, 2419 s
  PASS  clocks       30 of 30 items passed, 2734 s
  PASS  mutants      2 of 2 items passed, 3641 s
  PASS  drc          3 of 3 items passed, 5369 s
  figures: ... power_mw=434.01 period_ns=0.709 setup_slack_ns=0 hold_slack_ns=0.003598 ...
  SIGNOFF PASS csx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as well (lock, size, structure, placement, design, grid, crossings,
bench, parasitics, electrical, corners, coverage, macros, rtl, power, gatesim, lvs, routing,
exceptions, constrained, sdc, levels, goals). The partition's run is r12's release run
(SIGNOFF PASS), on the partition that r14 rebuilt to the same netlist and GDS.

.. list-table:: Before and after (the top)
   :header-rows: 1

   * - Figure
     - r12 (recording run)
     - r14 (recording run)
   * - sign-off ir, VDD / VSS
     - 2.30% / 2.77% (open, ``tool:`` rows)
     - 1.56% / 1.50% (9.81 and 9.43 mV, u_part1)
   * - check-ir-pins, VDD / VSS
     - 1.86% / 1.85%
     - 1.357% / 1.497%
   * - check-ir, both levels at 1.25 times
     - 3.87%
     - 2.36%
   * - setup, hold (worst mode and corner)
     - 0.0, +1.5 ps
     - 0.0, +3.6 ps
   * - skew across the hierarchy at SS (check-skew)
     - 57.0 ps
     - 100.1 ps
   * - clock slew at TT
     - 52.3 ps
     - 54.3 ps
   * - hold buffers, SLVT share
     - 4.39%, 24.4%
     - 6.39%, 24.9%
   * - power for the block
     - 433.6 mW
     - 434.0 mW

Own checks on the same layouts, all passed: check-ir, check-ir-pins, check-flat (setup 0.0 ps,
hold +2.3 ps at FF in shift), check-skew, check-hold, check-slvt, check-scan, check-utilization,
check-channels, each check's fault case, scan-sim, reset-xcheck, read-latency (7 cycles at most,
1,828 reads), march-tap and ``make equiv``. check-ir-pins first failed (``FAIL no M6 pin segments
for u_part1 on VSS``): a via now stands on the VSS midpoints, which the solver joins into one
node, and the check took it as a missing pin. It now reads such a via as the midpoint's own node
(commit 24c6336); its fault cases still fail.

The top's equivalence certificate had to be made again for the new netlist. Three searches of
``make equiv-cert-csx_top`` beside the sign-off run ended undecided (exit 2, about 10 minutes
each), and two more side by side as well; with the machine less loaded a search with
``threads: 8`` and one naming the resets each proved it in under a minute, and the generator's
next search, with the job unchanged, passed at its first run. ``make equiv`` then replayed the
certificate in 4.9 s and the fault case was refused (exit 2).

Not run
-------

- The top's ``--release`` run, ``make handoff`` and ``make handoff-check``: release 1.1 is not
  cut. The top's recording run took 89 minutes, most of it drc, and the session had no room for
  the release run after it.
- One ``make signoff`` from a clean checkout. The runs above stand for it: the partition's
  release run of r12 on a layout that r14 rebuilt byte for byte, and the top's recording run of
  r14.

A clean replica of ``.ci/run`` (fresh clone of commit f52bdb8, empty HOME and build/) passed in
3,246 s (54.1 minutes). It rebuilt the top's netlist with the same sha256 (7bb474111ec6), and its
equivalence job accepted the kept certificate in 8.2 s.
