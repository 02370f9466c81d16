r15: release 1.1
================

r15 cuts release 1.1 from r14's layouts and looks for the cause of the top's overflow at global
route. No layout input changed: the layout of release 1.1 is the one built at commit c2e1e27,
and every commit since (up to the records) changes no file that a layout stage reads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
     - Time
   * - ``signoff run signoff/csx_top.toml -j 6 --release`` (signoff 1.6d)
     - working checkout, r14's layouts (top netlist sha256 7bb474111ec6)
     - SIGNOFF PASS, 30 checks passed, record 17 of 17 against r14's recording run
     - 6,948 s
   * - ``make signoff SIGNOFF_FLAGS=--record`` (the first step of ``make release``)
     - fresh clone of commit b1076a2, empty build/
     - SIGNOFF PASS at both levels (partition 27 checks, top 28), every own check and its fault
       case, scan-sim, gate-checks and ``make equiv``; exit 0
     - 14,107 s (3 h 55 min)
   * - ``make handoff HANDOFF_RUN=r15``, ``make handoff-check``, ``make handoff-check-fault``
     - working checkout, after the release run
     - 42 views; 24 of 24 figures within 1 ps of sign-off's (every difference 0.000 ps); the
       fault case fails as it must (setup 10.000 ps off)
     - about 11 minutes in all

The two runs of the whole sign-off ran side by side (6 cores each), so their times are longer
than either alone. The partition's ``--release`` run is the one of r12 on the same partition
(netlist sha256 837453248b9e, GDS 26a8aec4f2d5), which the clean clone rebuilt byte for byte.

The top's release run (verdict lines with their end times)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  placement    4 of 4 items passed, 88 s
  PASS  design       14 of 14 items passed, 112 s
  PASS  grid         7 of 7 items passed, 274 s
  PASS  crossings    15 of 15 items passed, 362 s
  PASS  equiv        6 of 6 items passed, 520 s
  PASS  bench        17 of 17 items passed, 924 s
  PASS  parasitics   3 of 3 items passed, 1325 s
  PASS  electrical   19 of 19 items passed, 1329 s
  PASS  corners      14 of 14 items passed, 1353 s
  PASS  slack        63 of 63 items passed, 1355 s
  PASS  coverage     12 of 12 items passed, 1366 s
  PASS  power        5 of 5 items passed, 1589 s
  PASS  lvs          7 of 7 items passed, 1837 s
  PASS  rtl          7 of 7 items passed, 2225 s
  PASS  ir           2 of 2 items passed, 2500 s
  PASS  macros       15 of 15 items passed, 2871 s
  PASS  gatesim      24 of 24 items passed, 2970 s
  PASS  routing      6 of 6 items passed, 3486 s
  PASS  exceptions   3 of 3 items passed, 4313 s
  PASS  clocks       30 of 30 items passed, 4313 s
  PASS  constrained  26 of 26 items passed, 4314 s
  PASS  sdc          31 of 31 items passed, 4319 s
  PASS  mutants      2 of 2 items passed, 5093 s
  PASS  drc          3 of 3 items passed, 6930 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS csx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its items read as in r14's recording run, since the layout is the same: ir 1.5578% (VDD,
9.81 mV) and 1.4971% (VSS, 9.43 mV) at u_part1 against 1.9; setup 0 ns; hold +3.6 ps (FF, shift);
clock slew 54.261 ps at TT against 60; port skew 23.4 ps (TT) against 35.45; power 434.01 mW;
drc 0 violations, with 427,565 markers in the 16 rules that stock blocks break too, which the
command does not judge, on 404 of the die's 2,016 windows.

The clean sign-off
------------------

A fresh clone of commit b1076a2 with an empty build/ ran ``make signoff SIGNOFF_FLAGS=--record``
(``SIGNOFF_CORES`` 6), beside the top's release run and the hand-off in the working checkout. It
rebuilt both levels from the sources to the same files as the working checkout's, byte for
byte::

  file                  sha256 (clean clone = working checkout)
  csx_part/final.v      837453248b9e
  csx_part/final.gds    26a8aec4f2d5
  csx_part/final.def    f3bf05b3e89a
  csx_top/final.v       7bb474111ec6
  csx_top/final.gds     adeab3cfa563
  csx_top/final.def     b5dad25a0c6e
  csx_top/final.spef    791ff082e7f4

Verdicts::

  SIGNOFF PASS csx_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS csx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The recording runs wrote runs/signoff.csv again with the same figures (the clone's file was
unchanged afterwards). The clone stands outside the folder that holds the locked limits, so
``lock`` had nothing to compare there (N/A); in the working checkout's release run it passed
(2 of 2). The top's run in the clone took 7,048 s to its last check (drc); ir read 1.5578% and
1.4971%, as in the release run.

Own checks in the same ``make signoff``, all passed, each fault case failing as it must:
check-ir (2.355% for both levels at 1.25 times), check-ir-pins (1.357% VDD, 1.497% VSS),
check-flat (setup 0.0 ps; hold +17.0 ps at SS, +2.3 ps at FF in shift, +3.1 ps at FF in func and
bist), check-skew (17.7 ps in a partition, 100.1 ps across the hierarchy at SS), check-hold
(0.66% and 6.39%), check-slvt (12.49% and 24.93%), check-scan (balance 0.14%), check-utilization
(63.66%), check-channels (9.99 um, no rows, no cells), scan-sim (every chain, 0 mismatches),
reset-xcheck, read-latency (1,828 reads, 7 cycles at most), march-tap, and ``make equiv`` (the
partition proved in 59.2 s; the top's certificate replayed in 6.6 s; the two fault cases ended
NOT-EQUIVALENT and refused, as they must).

The same hand-off, made again in the clone from its own layouts and runs, gave the same 42 views,
with the same sha256 for every one but the two GDS files and the SPEF files. Those differ only in
their dates: the SPEF in its ``*DATE`` line; the GDS in the dates of the library and structure
records, and equal once those are left out (compared once, by a walk over the GDS records that
skips those two record types, which the project does not keep). The hand-off views are
therefore not reproducible byte for byte; this is listed in the README.

Hand-off views
--------------

``make handoff HANDOFF_RUN=r15`` read the final layouts and the two levels' last sign-off runs in
the working checkout (the partition's release run, the top's r15 release run) and wrote 42 views
into build/handoff. The manifest names the commit at which it was written (016eb7f, a clean tree;
no layout input differs from c2e1e27) and the run. Excerpt::

  view                                   sha256            commit        tree   run
  build/handoff/csx_top/csx_top.gds      1583e1ffc5a62e47  016eb7f2d6de  clean  r15
  build/handoff/csx_top/csx_top.v        7bb474111ec691e0  016eb7f2d6de  clean  r15
  build/handoff/csx_top/csx_top_SS.lib   d277c5890f82825b  016eb7f2d6de  clean  r15
  build/handoff/csx_part/csx_part.gds    9f112506bbf23961  016eb7f2d6de  clean  r15
  build/handoff/csx_part/csx_part.v      837453248b9edfa3  016eb7f2d6de  clean  r15
  build/handoff/csx_part/csx_part_SS.lib e45b2bd3cb5b10ec  016eb7f2d6de  clean  r15

``make handoff-check`` timed each level in func, shift and bist at SS and FF on the hand-off's
netlist, SPEF and SDC in a plain timer session: all 24 worst setup and hold figures equal
sign-off's (every difference 0.000 ps, limit 1 ps), for example::

  PASS setup_ps csx_top bist SS hand-off 0.000 sign-off 0.000 difference +0.000 limit 1.0
  PASS hold_ps csx_top bist FF hand-off 4.880 sign-off 4.880 difference +0.000 limit 1.0

``make handoff-check-fault`` moved the budget on the port of the partition's worst func path at
SS by 10 ps, and the comparison failed as it must::

  FAIL setup_ps csx_part func SS hand-off -7.536 sign-off 2.464 difference -10.000 limit 1.0


Global routing before detailed routing
--------------------------------------

The top's global route ends over the adjusted capacity before detailed routing (layer
adjustments 0.3 on M2 and M3, 0.15 on M4 to M7): 84 tracks on 84 gcell edges at the first route
of the groute stage and 134 on 134 after its repair, and 146 tracks on 143 edges in the global
route that the detailed-routing stage makes again from the saved placement
(flow/lib/droute.tcl), from which detailed routing starts. r14's record gave only the first
two. The router's closing line says that every one of those edges still has free tracks
(GRT-9010), and the detailed router left no marker.

``make groute-trial-NAME`` (flow/csx_top/trials/trials.mk, flow/lib/groute_trial.tcl) routes the
tree stage's database once more with one change and summarises the result
(flow/csx_top/congestion.py). The base trial reproduces the stage's first route exactly (84
tracks on 84 edges). It needs the fast corner loaded beside the slow one, as the stage has it:
with the slow corner alone, the timing-driven route ended at 171 tracks on 165 edges.

Where it lies (base trial, build/csx_top/trials/base/summary.txt)::

  overflow 84 tracks on 84 edges (router's closing line); report lists 79 edges, 84 tracks
  columns (direction, x um, strip: tracks over):
    Horizontal   304.38 S       17
    Horizontal   374.49 S       8
    Horizontal   304.38 N       8
    Horizontal   201.78 N       7
    Horizontal   212.61 S       6
    Horizontal   406.98 S       6
  mean guides on the horizontal edges over capacity: M2 8.1, M4 8.2, M6 5.9; mean capacity 20.3
  nets on those edges: 1447, 480 reaching a partition's pin; median span in x 88.9 um, 1254 over 50 um

- Every edge over capacity is a horizontal edge in the two strips, below the partitions (S,
  y under 38.88 um) and above them (N, y over 273.24 um). None lies in the channels.
- The edges hold all three horizontal layers near full (about 8 guides each on M2 and M4 and 6 on
  M6 against a mean capacity of 20.3 for the three). It is not one layer left idle.
- The nets on them are mostly long two-pin nets along the strips (median span 89 um). In the S
  strip they include the partitions' rd_data buses on their way to the OR gates that join the
  four buses for the read port. Synthesis builds each bit's chain (rd_chain1 to rd_chain3 in the
  top's RTL) as one OR4, and the placer puts those near the die's middle (x = 320 to 375 um), so
  two partitions' buses cross x = 304 um from the west. In the N strip they include the cin_data
  bus, which goes to all four partitions.
- The columns repeat at multiples of 10.83 um (19 gcells of 0.57 um), with two phases, close to
  twice the pitch of the core grid's M5 strap pairs (5.4 um). Each strap pair has a via stack
  from every rail to M5 (V2 to V4), which takes M4 tracks at the strap. The stacks trials below
  took them away: the overflow fell but moved to other columns, so the stacks are not its
  only cause.

Trials, each from the same database (first route only):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tracks over (edges)
     - Reading
   * - base
     - none
     - 84 (84)
     - the stage's own first route
   * - iterations
     - up to 100 rounds against overflow, without the early end
     - 84 (84)
     - the router stops at the round where no edge lacks a real track (round 9 of 100), however
       many rounds it may take
   * - adjust_m4
     - M4 to M7 keep back 10% in place of 15%
     - 53 (53)
     - fewer, not none, and it only moves the line that the count is measured against
   * - adjust_m2
     - M2 and M3 keep back 20% in place of 30%
     - 35 (35)
     - as adjust_m4
   * - adjust_both
     - M2 and M3 keep back 20%, M4 to M7 10%
     - 2 (2)
     - nearly none: the two reserves together hold the count
   * - stacks_adjust
     - stacks_all with adjust_m2
     - 31 (31)
     - fewer than either alone, not none
   * - stacks_all
     - the rail-to-M5 via stacks taken away in both strips
     - 48 (48)
     - fewer, not none; 90,104 stacks
   * - stacks_half
     - the same stacks taken away on every second strap pair
     - 68 (68)
     - fewer, not none; 45,058 stacks
   * - chain (synthesis)
     - rd_chain1 and rd_chain2 kept as nets in the top's synthesis (``set_dont_touch`` on the two
       nets), so that each link of the OR chain is its own gate; run through placement, the tree
       and the groute stage in a scratch checkout
     - 116 (113) at the first route, 583 after repair
     - worse: the three horizontal layers' demand fell 10% (2,145,111 against 2,380,959 guides),
       but the nets got no buffers and the stage's slack fell to -76.1 ps (TNS -18.7 ns)

Reading: no single change measured here removes the overflow. The count falls with less
reserve or fewer via stacks, and rises or falls by tens of tracks with any change of the
placement, because the router ends its rounds as soon as no edge lacks a real track, not when
the adjusted capacity is met. Only the two reserves lowered together (adjust_both) came near 0.
The trials' files are committed (flow/csx_top/trials/); the chain trial is the one exception,
since it changes the synthesis script: its single added line is the one quoted in the table.

adjust_both through the whole top flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a scratch clone of commit 198b9e8 with r14's build copied in, flow/csx_top/settings.tcl was
given ``route_adjustments {M2-M3 0.2 M4-M7 0.10}`` and ``make final-csx_top`` run. The stages
up to the tree rebuilt the same placement and tree (same DEF files), so only routing changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (0.3 / 0.15)
     - trial (0.2 / 0.10)
   * - groute stage: first route / after its repair
     - 84 / 134 tracks
     - 2 / 87 tracks
   * - the detailed-routing stage's global route, before detailed routing
     - 146 tracks on 143 edges
     - 4 tracks on 4 edges
   * - detailed router's markers
     - 0
     - 0
   * - the flow's own final report: setup, worst hold at SS (clk_core)
     - -1.0 ps, 14.4 ps
     - 0.0 ps, 13.8 ps
   * - final netlist sha256
     - 7bb474111ec6
     - 2f896707af16

``signoff run signoff/csx_top.toml --only slack,electrical,clocks`` on the trial's layout (own
``--out``): electrical passed (19 of 19); slack passed 62 of its 63 items, every hold item among
them, and failed setup in func at SS by 5.75 ps on one endpoint of 24,994
(u_packer.send_index[0] to the ce_in pin of a packer SRAM), which an ECO would have to mend. The
clocks check was stopped unfinished, to keep the machine for this record.

The trial does not reach 0 either, and it changes the top's netlist, so the equivalence
certificate would have to be made again and the whole top sign-off run again. It is not in
release 1.1: global routing of release 1.1's layout still ends over the adjusted capacity before
detailed routing, which is open (README, "Open items").

Not tried: fewer rail-to-M5 stacks in the strips together with a placement that keeps cells off
the pin groups; the read-data join built as a chain near the read port with buffers allowed
(this changes the top's netlist and so its equivalence certificate); deeper strips, which change
the floorplan. Each changes the layout and needs the whole sign-off again.
