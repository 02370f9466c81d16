r16: the top's overflow before detailed routing, at its cause
=============================================================

r16 took up the open item of release 1.1: the top's global route ends over the adjusted capacity
before detailed routing (146 tracks on 143 gcell edges in the detailed-routing stage's own global
route). It ran on a machine whose build folder was empty, so both levels were first rebuilt
from commit 26eb0c5. No change of r16 is in the layout: release 1.1 stands as it was, and the
item stays open. r16 also ran ``make release`` as one command on the rebuilt layouts.

Rebuild of release 1.1
----------------------

``make final-csx_part views-csx_part`` and ``make final-csx_top`` at commit 26eb0c5 rebuilt
every final file of release 1.1 byte for byte (same sha256 as runs/r15_release.rst lists)::

  csx_part/final.v  837453248b9e   csx_part/final.gds 26a8aec4f2d5   csx_part/final.def f3bf05b3e89a
  csx_top/final.v   7bb474111ec6   csx_top/final.gds  adeab3cfa563   csx_top/final.def  b5dad25a0c6e
  csx_top/final.spef 791ff082e7f4

The partition's ``signoff run signoff/csx_part.toml -j 6`` on it (no --record, no --release)
gave::

  SIGNOFF PASS csx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in about 35 minutes (its last check, mutants, ended at 1,489 s). The rebuild's logs also show
that the partition's own global route ends 5 tracks over its adjusted capacity on 5 edges before
detailed routing (M2 to M6 at 0.25, flow/csx_part/settings.tcl); the issue names only the top,
and the partition was not changed.

make release as one command
---------------------------

``make release HANDOFF_RUN=r16 SIGNOFF_CORES=10`` ran in the working checkout on the rebuilt
layouts (the layout stages had nothing to redo), with nothing else on the machine. It started at
commit 1ba0afc; acfce80, which changes records only, was committed during the run, and the
hand-off manifest names it. It exited 0 after 7,017 s. Its verdict lines, in order, with each
run's last check::

  recording runs (make signoff SIGNOFF_FLAGS=--record)
  SIGNOFF PASS csx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (sdc at 1,062 s)
  SIGNOFF PASS csx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record           (drc at 2,097 s)
  then every own check and its fault case, scan-sim, gate-checks and make equiv: exit 0
  release runs
  SIGNOFF PASS csx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (record 17 of 17)
  SIGNOFF PASS csx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (drc at 2,031 s, record 17 of 17)
  make handoff HANDOFF_RUN=r16: 42 views, manifest at commit acfce80

The recording runs wrote runs/signoff.csv again with the same figures (the file is unchanged).
check-ir read 0.326% for the partition and 1.558% for the top at the workload's power, 2.355%
for both at 1.25 times; check-ir-pins 1.357% (VDD) and 1.497% (VSS). The top's release run gave setup 0 ps,
hold +3.6 ps and 434.01 mW, as in r15.

``make handoff-check`` afterwards (7.5 minutes): 24 of 24 figures equal to sign-off's (each
level, mode and corner's worst setup and hold, 0.000 ps apart); ``make handoff-check-fault``
found its budget 10 ps off (setup in func at SS -7.536 against 2.464 ps), as it must.

A clean replica of CI (``.ci/run`` in a fresh clone of commit 26eb0c5 with an empty HOME) exited
0 in 1,974 s (32.9 minutes), beside a top sign-off run that was stopped unfinished to make room for the release run, and one
of commit 5b40e1a, which changes records only, exited 0 in 1,502 s (25.0 minutes) alone on the
machine.

Method
------

Each trial is a scratch clone of commit 26eb0c5 with the rebuilt build folder copied in and one
change, taken through ``make final-csx_top``. The figures are the router's own closing lines:
the groute stage's first route and its route after repair (flow/lib/groute.tcl), and the global
route that the detailed-routing stage makes again (flow/lib/droute.tcl), from which detailed
routing starts. "short" marks a route with edges that have more wires than real tracks, not only
over the adjusted capacity. WNS is the flow's own report (func, SS) at the first route, after
the groute stage's repair and at the end of the flow. The tree is the tree builder's path depth
and register latency at the tree stage. No trial was taken to sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - First route / after repair / before detailed routing (tracks)
     - Router markers
     - WNS first / repaired / final (ps)
     - Tree: depth, latency (ps)
   * - release 1.1
     - none (M2, M3 0.3; M4 to M7 0.15)
     - 84 / 134 / 146
     - 0
     - -145.0 / 0.0 / -1.0 (sign-off: met)
     - 3 to 12, 114 to 371
   * - e1
     - M2, M3 0.2; M4 to M7 0.10
     - 2 / 87 / 4
     - 0
     - -119.9 / -0.6 / 0.0
     - same tree
   * - e3
     - M2 0.15; M3 0.2; M4 to M7 0.10
     - 1 / 221 / 1
     - 0
     - -120.5 / -2.7 / 0.0
     - same tree
   * - e4
     - e1 with routability-driven global placement
     - 2 / 87 / 4
     - 0
     - as e1
     - same placement (same DEF) and tree
   * - e2
     - e1 with the rail-to-M5 via stacks on every second strap pair of the strips taken away
       after the grid is built
     - short (1 edge) / short / short (4 tracks)
     - 0
     - -179.9 / -53.7 / 0.0
     - 3 to 10, 117 to 389 (new placement)
   * - e6
     - read-data OR chain kept by synthesis, its links held below their partitions (below)
     - 5 / 417 / short (2 edges)
     - 0
     - -182.3 / -95.2 / -17.2
     - 9 to 18, 316 to 575
   * - e9
     - e6 with e1's reserves, the links held 8 rows below the partitions
     - 2 / 118 / 6
     - 0
     - -165.6 / -4.5 / 0.0
     - 8 to 16, 255 to 500
   * - e10
     - e6 with e1's reserves, the links not held
     - 16 / 172 / 3
     - 0
     - -193.0 / -59.3 / -15.1
     - 11 to 19, 340 to 590
   * - e7
     - e6 with e1's reserves, the tree built without regard to the data paths
     - short / short / short (1 edge)
     - 0
     - -132.0 / -75.5 / -24.1
     - 8 to 16, 255 to 527
   * - e8
     - e6 with e1's reserves, no skew on purpose allowed between registers
     - 3 / 159 / short (1 edge)
     - 0
     - -187.1 / -108.5 / -17.5
     - 9 to 18, 316 to 575
   * - e13
     - e6 with e1's reserves, ``cts_max_skew 0`` (the tree builder reads a skew limit of 0 as no skew on purpose)
     - short / short / short (1 edge)
     - 0
     - -104.5 / -71.6 / -16.7
     - 8 to 15, 278 to 536
   * - e14
     - e6 with e1's reserves, no tree made to wait for a later one
     - 3 / 159 / short (1 edge)
     - 0
     - -187.1 / -108.5 / -17.5
     - 9 to 18, 316 to 575

Four more tree settings were taken to the tree stage only and then stopped: e15 (e9 with at most
150 um between the tree's cells) and e16 (e6 with the same) got the same trees as e9 and e6
(8 to 16 and 9 to 18 levels); e17 (e6) and e18 (e9) with the partitions' insertion delay left
out of the balance got 12 to 13 and 12 to 15 levels with the earliest register at 476 and 473
ps.

The tree options of e7, e8, e13 to e18 were tried in the scratch clones' settings only; those
that are the tree builder's own, not OpenROAD's, would go into the flow's hooks in tools/ if
kept.

The reserves: the router ends its rounds by itself
--------------------------------------------------

e1 and e3 kept the placement and tree of release 1.1 and changed only the layer adjustments.
Neither reached 0 before detailed routing, and neither did four more settings tried on e3's
routed database with the detailed-routing stage's global route alone: M2 0.10 (1 track), M4 to
M7 0.05 (3), the horizontal layers alone lowered (M2 0.15, M4 and M6 0.05: 1), and M2, M3 0.2
with M4 to M7 0.05 (6). With ``-congestion_iterations 200`` (which also turns the early end off)
the same route of e1 and e3 ended after 27 and 26 rounds at 4 and 1 tracks, the same as the
default. Lowering the reserves moves the line that the count is measured against, and the router
stops a few tracks above any such line. These settings were not taken further.

Where the residue lies: the read-data join
------------------------------------------

The router's log names the tightest area of each route. For e3 it is (421.8, 31.9) to (424.1,
34.2) um in the south strip, at 118% of what detailed routing can fill. The 16 by 13 um around
it hold 276 cells, among them 69 OR4 gates, 29 cells of the read port, 20 tap cells and the
buffers of their nets. The read port's gather registers (u_readport.gather_data_q, 384 flops)
stand at x = 330 to 440 um (median 380) in the south strip, below u_part2, and the 511 OR4 gates
of the join have their median at x = 377 um.

The architecture places the gather register "after the OR chain" at the east end, and the top's
RTL writes the join as a chain (rd_chain1 = word 0 | word 1, rd_chain2 = rd_chain1 | word 2,
rd_chain3 = rd_chain2 | word 3). Synthesis joins each bit's three links into one OR4 beside the
gather register, so the 384-bit words of u_part0 and u_part1 both run east along the south strip
to it: 768 wires cross the middle of the strip where the chain, each link at its partition, has
384. The partitions' rd_data pins lie along each partition's south edge (x = 14.2 to 116.5 um
in the partition).

The chain, kept
---------------

e6 kept rd_chain1 and rd_chain2 as nets in the top's synthesis (``set_dont_touch`` on them, from
a per-level list of kept nets in flow/flow.mk, so the partition's synthesis was unchanged and its
files came out the same), and held each link's gate in the south strip below the pin of its
partition's bit (link 1 below u_part1, link 2 below u_part2; flow/csx_top/guides.tcl), 768
gates in all. At the release's own reserves the first route fell from 84 tracks to 5, and its
tightest area from 106% to 104% of what detailed routing can fill (0.1% of the die over 100%,
against 0.2%).

Every netlist with the chain, held or not, got a much deeper tree from the tree builder (8 to 19
levels, the earliest register at 255 to 340 ps against 114). Read from the tree stage's DEF, the
builder no longer branches four ways at its first buffer beside the root, as on release 1.1's
placement, but runs a trunk of one-load buffers to one end of the die first (e6: root at (318,
36), then (438, 33) and (549, 36), then back west; e10: west to x = 69 um), whatever the tree
options above. The groute stage's repair then bought setup with buffers, which raised the
overflow after repair to 118 to 417 tracks where it was counted, and five of the seven chain
trials had edges with more wires than real tracks before detailed routing, among them an edge of
no capacity on u_part2's north edge (414.4, 272.5 um). With the chain, the residue left the
south strip: e6's and e7's edges before detailed routing lie in the north strip (y = 272 to 295
um), where the cin_data broadcast runs to all four partitions. Of the chain trials, e10 left the
fewest tracks before detailed routing (3), with setup 15.1 ps short at the end of the flow, and
e9 left 6 and met setup there, on the deep tree.

The tree stage's log tells the two cases apart. On release 1.1's placement the tree builder
reports that no tree keeps its limits on slew, load and length, and that it spends no skew on
purpose because hold at a clock gate or a port is not checked or cannot be mended; the shallow
tree of release 1.1 is the one it builds then. On the chain placements it reports neither, holds
49 ps of its 50 ps skew limit in reserve for what cells, legalizing and routing may add to a tree
with skew on purpose, and builds the deep balanced tree. Why the
chain placements pass its limits where release 1.1's does not was not found.

Reading
-------

- No trial reached 0 before detailed routing, so the top still starts detailed routing over the
  adjusted capacity, and release 1.1's layout was not changed.
- The cause in the south strip is the read-data join built as one OR4 a bit beside the gather
  register; the chain with its links held at the partitions removes it at the first route. A
  layout with it needs the tree built for that placement (the flow places the tree's root
  since r14, and would have to place its first branches too) and a new equivalence
  certificate, and changes the netlist, so the whole sign-off and release would have to run
  again.
- The north strip's residue comes from the cin_data broadcast, whose crossing count at any cut
  is the bus width wherever its registers stand; it was not worked on.
- The partition's 5 tracks before detailed routing were not worked on.
