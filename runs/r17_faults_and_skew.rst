r17: four design faults mended, skew in every mode, and the new layout
======================================================================

r17 mends four faults of the RTL against the requirements and the interface (a lost APB access
after an APB reset, the rest of a sounding sent after a core reset, wrong angles for V with zero
or small parts, and the receive rate at L = 8 and 9), measures clock skew in every mode, and lays
out both levels once with all four mends. The partition changes for the third fault, the top for
the other three. The machine of this run started with an empty build folder; the figures below
come from the layouts that ``make layout`` built at commit c6686d5 (partition flow settings of
973ac1e, top settings of ae15976).

Faults, mends and tests
-----------------------

Each test was run on the RTL before its mend, where it fails, and after it, where it passes.
The RTL is frozen, so each RTL commit names the fault as its reason.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test
     - Before the mend
     - After the mend
   * - An access right after an APB reset is answered with the abandoned access's result and
       never performed
     - 5f3f583: csx_regs notes that req fell while an access was in DECODE, EXECUTE or DIRECTORY
       and ends that access in IDLE without an acknowledge
     - top bench ``+test=apbreset`` (ccdbd2f): 12 trials at clk_apb 1.5 ns, 3 at 10 ns, with a
       write of DIR_5, a write of EXTRA_3 or a read of DIR_5 in the first cycle after the release
     - all twelve 1.5 ns trials fail
     - all pass
   * - The rest of a sounding cut by a core reset is sent as a sounding of its own
     - ae344a5: only a transfer with ch_first opens a sounding; a head entry without it while
       no sounding is open is popped without dispatch, credit, event or count
     - top bench ``+test=tail`` (6faf480): a 300-tone slot 1 sounding cut after 50 to 300
       cycles, its rest with a valid, an invalid and the original ch_slot, then slot 7
     - the rest opens a sounding: frames with first_g 0 for its ch_slot, or TX_DROP_DIR 1
     - the rest is discarded and slot 7 goes out alone, equal to the bench model
   * - V with zero or small parts is compressed into angles that rebuild a wrong matrix
     - 89ecfec (model), 0394f37 and 6a2d6ad (schedule), 3961986 (RTL): each column's last-row
       phase is taken when the column is reached, a zero vector's angle is 0, psi is clamped
       before its rotations, each phi is sent relative to its column's phase, and no op touches
       column 3 (42 ops in place of 70)
     - partition bench ``+test=sparse`` (d9cb07b): the 98 matrices of comp_sparse_matrix.hex
       (anti-identity, the issue's sparse example, phased column permutations); the model's
       tests with 6,144 phased permutations and 3,000 random unitary matrices with parts under
       0.02, against the exact decomposition quantized alike
     - fails at its first tone, the anti-identity (0055e3ffc68efffffa391c8e against
       014201ff7bbdfe0007ffffff)
     - 98 of 98 words equal to the model's
   * - At L = 8 and 9, back-to-back receive frames are rebuilt below one tone per P cycles
     - 57f4be5: the parser looks up and checks the next frame while the stream sends the frame
       ahead
     - top bench ``+test=rate`` (8b93f01, limit from ed23d71), run at L = 8 and 9 by
       ``make bench-rate-8 bench-rate-9`` and at L = 3 in the sign-off bench list
     - L = 8: 580.6, 40.5 and 17.0 cycles a frame (256, 16 and 4 tones); L = 9: 518.2, 38.0 and
       17.0
     - L = 8: 576.0, 36.0 and 11.0; L = 9: 512.0, 32.0 and 11.0; L = 3: 1536.0, 96.0 and 24.0,
       as before

The worst rebuild error (column 2-norm from V, after the per-column phase) of the model's
compression before and after the third mend, with the exact decomposition quantized alike:

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - anti-identity
     - 1.4067
     - 0.0177
   * - the issue's sparse example
     - 0.1556
     - 0.0079
   * - 6,144 phased column permutations of the identity
     - 1.412
     - 0.0194
   * - 3,000 random unitary matrices with parts under 0.02
     - 1.35
     - 0.0184
   * - dense random unitary matrices
     - 0.0146
     - 0.0136

The shorter program takes the schedule at L = 3 from a tone latency of 247 to 203 cycles and from
11 tones in flight to 9, and the partition's synthesis from 66,729 cells to 60,074.

The partition bench's mutants fell to 26 of 30 after the mends. A stuck-cell fault package for the
SRAM model (7e38d5e, 57b5a5d) and a bist run that sweeps one stuck cell over every bit group of all
six SRAMs (b80b2be) brought mutant 14 (a fold flop of the March engine) back in; the partition
stands at exactly the bar of 26.

Partition layout
----------------

The partition's rows are sized from its synthesized cell area with scan twins, so the shorter
program shrank the outline to 130.41 x 220.86 um (28,802 um2; was 30,563). Routed, its cells fill
63.4% of the rows. On this outline sign-off's slack check first read setup 8.3 ps short on 60 input
port registers (cin_data[256] to cin_data_q[256] had three hold buffers on the port's data):
those registers stand about 7 ps before the mean arrival at SS, so the hold buffers of the tree
stage and of the routed step cost setup that sign-off sees and the flow did not.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree-stage hold floor / routed step's setup floor (ps)
     - Port buffers (tree stage / routed step)
     - Sign-off slack (setup, hold)
   * - before
     - 15 / 17
     - 412 / 48
     - -8.3 ps on 60 endpoints
   * - p1
     - 15 / 27
     - not counted
     - -3.6 ps on 21 endpoints
   * - p2 (973ac1e)
     - 10 / 27
     - 342 / 4
     - +1.4 ps, +2.6 ps

Top layout
----------

With the new partition views the top's flow met setup (WNS 0.0) but sign-off's slack check read
up to -5.8 ps on 27 input-port paths (pc_req_index, rx_tdata and tx_tready). The flow's timer and
sign-off's read these paths' clock apart (runs/r14_top_grid.rst), and on this layout setup at the
pc_req_index and rx_tdata registers was about 13 ps below the flow's, and up to 20 ps below it on
tx_tready's paths to the transmit registers. Trials in scratch clones of the top flow, each taken
to sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Trial
     - Routed repair's setup margin (ps)
     - Input-port SLVT swaps (setup floor at SS, hold floor at FF)
     - Sign-off setup
   * - old flow
     - 5
     - none
     - -5.8 ps on 27 endpoints
   * - 
     - 10
     - buffers only, {10 12}
     - -5.5 ps on 14
   * - 
     - 10
     - buffers only, {15 8}
     - -4.0 ps on 12
   * - 
     - 10
     - buffers only, {20 4}
     - -4.0 ps on 4 (tx_tready only)
   * - 
     - 15
     - buffers only, {20 4}
     - -3.4 ps on 4
   * - 
     - 20
     - buffers only, {20 4}
     - -3.3 ps on 2
   * - 
     - 20
     - every cell on the path, every endpoint, {30 4}
     - -1.6 ps on 1
   * - t25, ae15976
     - 20
     - every cell on the path and then the endpoint register, {30 4}
     - met: setup 0.0 ps, hold +3.95 ps

The input-port step (flow/lib/eco.tcl) takes each input-port path whose setup at SS is under the
floor and swaps its RVT cells to SLVT one at a time, undoing a swap where hold through the cell
falls under the hold floor at FF, and then the endpoint register. On the final layout it swapped
308 cells on 172 port paths (eco.log); tx_tready's path took 48.

The clock tree
--------------

In every top trial on the new partition the tree builder built a deep clk_core tree: 15 to 18
levels, the registers at about 480 to 580 ps at the tree stage. None of the tree settings tried
in scratch clones gave a shallower one: no skew on purpose, -max_skew 0, 80 and 100 ps, no tree
balance, leaf slews of 40 and 100 ps, buffer distances of 11 and 400 um, clustering by diameter,
the root at y = 20 and 43 um, a clock trunk of 32 or 64 groups (whose nets reached slews of 1 to
2 ns), the partitions' clock pins hung on the tree by their latency (deeper still), and the old
partition outline (still 17 levels). The 12-level tree of
release 1.1 was the tree builder's fallback when no tree kept its limits. The old top with a deep
tree, before the ECO steps above, ended its flow at -67.8 ps on the old partition views.

The final layout's tree (cts_func.log): 16 levels, 11,200 sinks on the root net, 329 buffers,
latency 260.2 to 511.8 ps before the register branches; the block-clock step then put one buffer
on each of the 6 register branches, which took the top's registers to 578.2 ps and left the
partitions' registers at 557.6 ps (view 210.5 ps).

Final layouts
-------------

``make layout`` at commit c6686d5 on the empty build folder took 11 min 31 s. The partition's
netlist is the one that 973ac1e's trial p2 built (sha256 6c76260d338b).

.. list-table::
   :header-rows: 1

   * - Level
     - final.v
     - final.gds
     - final.def
     - Flow WNS / hold SS / hold FF (ps)
     - Overflow: first route / after repair / before detailed routing (tracks)
     - Router DRC
   * - csx_part
     - 6c76260d338b
     - 306bfafd93cf
     - 8807957fdbd8
     - 0.0 / +15.0 / +3.9
     - 14 / 1 / 6 (6 edges)
     - 0
   * - csx_top
     - b9c516966a4d
     - 980c4494ca35
     - 598c8a2c4f9c
     - 0.0 / +13.6 / +3.8 (clk_core)
     - 124 / 500 / 112 (111 edges)
     - 0

The top's SPEF is 8b90ef69855e. Core cells after routing: partition 67,856 (12.4% SLVT, 14,925
scan flops), top 57,362 (23.5% SLVT, 11,162 scan flops). Synthesis: partition 60,074 cells, top
32,939.

The top's sign-off slack check on this layout (``signoff run signoff/csx_top.toml --only slack``,
451 s) passed with setup 0 ps and hold +3.953 ps, as in t25.

Equivalence
-----------

``make equiv-cert-csx_top`` proved the new top netlist equal to its RTL at its first search and
kept its certificate (c6686d5); the reference's X sources now name u_input.opening in place of
u_input.head_first. ``make equiv-csx_part`` proved the partition by search in 36.8 s.

The trial clones and their logs were on the machine that ran the trials, which was replaced
before the final layout was built; their figures above were read from their flow and sign-off
logs when they ran.

Sign-off and the own checks
---------------------------

``make release HANDOFF_RUN=r17 SIGNOFF_CORES=10`` ran in the working checkout from commit 3c534a3
on the layouts above (the layout stages had nothing to redo). Its first try, from c6686d5, was
stopped after six minutes, when the partition's recording run failed ``structure`` on 96 unread
inputs: the 42-op compression reads no element of V's column 3, so synthesis removes the input
registers of cin_data[72:95], [168:191], [264:287] and [360:383]. 3c534a3 lists them under
[[allow]] with that reason. The recording runs then gave::

  SIGNOFF PASS csx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS csx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and wrote runs/signoff.csv. check-ir (2.438% for both levels at 1.25 times, limit 3.0) and
check-ir-pins (1.393% VDD, 1.523% VSS, limit 1.9) passed, and then check-flat failed, which
ended the own checks of that command::

  FAIL setup_wns_ps func_SS -18.8 limit 0
  FAIL setup_tns_ps func_SS -52.9 limit 0
  FAIL setup_wns_ps bist_SS -18.8 limit 0

Flat timing in the layout tool's timer
--------------------------------------

The failing path lies inside each partition: u_engine.g_rot[0].u_rotator.z[13][0] to
z[14][15], a carry chain of MAJ cells. Timed on the partition alone, the same path reads:

.. list-table::
   :header-rows: 1

   * - Session
     - Data path (ps)
     - Slack (ps)
   * - OpenSTA, partition alone, sign-off's SPEF (``openroad``)
     - 609.6
     - +36.3
   * - OpenSTA, partition alone, the flow's SPEF
     - 612.2
     - +33.9
   * - the layout tool's timer, partition alone, the flow's SPEF
     - 639.6
     - +25.8
   * - the layout tool's timer, flat (the check as it stood)
     - 664.9
     - -18.8
   * - OpenSTA ``sta``, flat (the check now)
     - not reported (path met)
     - setup met, WNS 0.0 over the design

Slews and loads agree to 0.1 ps and 0.1 fF on every stage. The layout tool's delay calculation
reports an extra delay for inputs that switch together: 14.3 ps on the AO221 of the path in the
partition alone, and in flat timing, where other inputs of the MAJ cells arrive at other times,
about 7 ps on each of several MAJ cells as well. Sign-off's timing runs on OpenSTA, which has no
such term, so the flat check now runs in OpenSTA (checks/checks.mk, ``FLAT_STA``). Three changes
made the script run there: a report is captured by passing the command itself to
``with_output_to_variable``, a pin's cell is found with ``get_cells -of_objects``, and the skew
report is asked for every clock, because OpenSTA's ``report_clock_skew -clocks`` stops on a
variable that it reads before setting it. A session takes about 8 minutes and 5 GB, against half
a minute in the layout tool.

The flat check and check-skew on the same layouts, in OpenSTA (1,149 s for the six sessions at
three at a time):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Skew in a partition (ps)
     - Skew across the hierarchy (ps)
     - Insertion (ps)
   * - func, SS
     - 0.0
     - +10.8
     - 27.4
     - 85.5
     - 456.8 to 542.2
   * - func, FF
     - 0.0
     - +1.7
     - 19.7
     - 59.7
     - 307.8 to 367.5
   * - shift, SS
     - +276.8
     - +10.5
     - 27.4
     - 95.6
     - 446.7 to 542.2
   * - shift, FF
     - +507.4
     - 0.0 (met)
     - 19.7
     - 70.7
     - 296.7 to 367.5
   * - bist, SS
     - 0.0
     - +10.8
     - 27.4
     - 85.5
     - 456.8 to 542.2
   * - bist, FF
     - 0.0
     - +1.7
     - 19.7
     - 59.7
     - 307.8 to 367.5

In shift the 80 APB flops below u_apb_clkmux are clk_core sinks at 446.7 to 448.4 ps at SS and
296.7 to 298.2 ps at FF, the earliest sinks of that mode, 10.1 and 11.1 ps before the earliest
core register. The worst flat hold in shift at FF is scan_in[16] to u_part0/u_bist.last_pipe[0],
which the timer reports as met at 0.0 ps (the partition alone: +2.6 ps on its scan_in[0]). The
check rounds to 0.1 ps before it judges, so a slack between -0.05 and 0 ps would pass it; this
run's paths report shows the path met.

The fault cases fail as they must in OpenSTA: with the partition's wires twenty times as heavy,
setup at func SS reads -4,689.7 ps; with its clock nets twenty times as heavy, skew within each
partition reads 235.8 ps.

Release runs and the remaining own checks
-----------------------------------------

The same ``make release`` went on after the failed own checks, as it is written to: both levels
under the release bars, then the hand-off. It exited 2 after 9,868 s, because of check-flat
alone::

  SIGNOFF PASS csx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS csx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  build/handoff/manifest: 42 views

Each release run compared every recorded figure with runs/signoff.csv and found it within its bar.
The 9,868 s include the diagnosis sessions and own checks above, which ran beside it on the same
machine.

The own checks that the failed command had not reached ran afterwards on the same layouts, each
in a command of its own (commit 3c534a3, and 84676b7 for the flat and skew checks), and all
passed: check-hold (partition 0.98%, top 6.48% of cell area), check-slvt (12.4%, 23.5%),
check-scan (24 x 621 to 622 and 16 x 697 to 698 flops, balance 0.16% and 0.14%),
check-utilization (63.4%), check-channels (9.99 um, no rows, no cells), each with its fault case,
scan-sim (24 and 112 chains, 0 mismatches; the cut chain fails), gate-checks (four-state reset
in three orders, read latency 7 cycles on 1,828 reads, March C- under the TAP, each fault case
failing) and ``make equiv`` (partition by search in 31.8 s, top by its certificate in 4.5 s, the
changed gate found at the partition and the certificate refused on it at the top).

Sign-off's main figures (recording runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - csx_part
     - csx_top
   * - Setup, worst over modes and corners
     - +1.4 ps (cin_data[212], SS)
     - 0.0 ps (func and bist)
   * - Hold, worst
     - +2.6 ps (shift, FF)
     - +3.95 ps (shift, FF)
   * - Port register spread, clock slew at TT
     - 18.3 ps, 46.0 ps
     - 22.0 ps, 52.5 ps
   * - IR drop
     - 0.35%
     - 1.60% (VDD at u_part1)
   * - Power at the workload (SS, estimate)
     - 88.68 mW
     - 417.5 mW
   * - Mutants (all, control)
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Coverage (lines, branches)
     - 100%, 99.4%
     - 99.9%, 99.9%

CI
--

A clean replica of CI (``.ci/run`` in a fresh clone of commit d374293, empty HOME) exited 0 after
3,404 s (56.7 minutes), beside the end of the top's release run and the hand-off check. It rebuilt
both final netlists to the same sha256 (partition 6c76260d338b, top b9c516966a4d) and replayed the
top's certificate (4.3 s). CI now runs nine flat sessions (six and three fault cases) in OpenSTA
at about 8 minutes each, against half a minute each before; r16's replicas took 25 to 33 minutes.
How much of the difference they make was not measured.
