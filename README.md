# Murcia-CSX

Murcia-CSX is the inter-AP CSI compression and matrix-store block of a Wi-Fi 8
access point chip, built on ASAP7 at 1.41 GHz (709 ps). It compresses local
beamforming matrices into 802.11 compressed-beamforming angles (12 Givens angles,
96 bits a tone), sends them to the peer access points in CRC-protected frames,
rebuilds the peers' reports into 4x4 matrices with CORDIC rotations, and keeps
2,048 of them for the precoder, which reads any one in 6 cycles. It is built as
four copies of a hardened partition (`csx_part`, L = 3 rotators each) and a top
(`csx_top`) with 29 SRAMs in all.

![Routed top level](runs/csx_top_final.png)

Both levels give SIGNOFF PASS under the release bars on the layout of commit
c2e1e27, which is release 1.1 (see "Release 1.1" below): in r16's `make
release`, run as one command on a build folder that started empty, and before
that the partition in r12's release run and the top in r15's. One `make
signoff` from a clean clone (r15) rebuilt both levels to the same files and
gave the same verdicts.
Every own check passes on the same layouts. The top's global route still ends
over the adjusted capacity before detailed routing (see "Open items").

The RTL is frozen at commit 4edd4c3 (doc/plan.rst, "RTL freeze"): from then on
an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

## Release 1.1 (r14, r15)

Release 1.1 is the layout built at commit c2e1e27; commit b1076a2 and every
later commit build the same layout (no file that a layout stage reads has
changed since). r14 redrew the top's supply grid for the way sign-off feeds the
partitions: the command's analysis joins each partition's node to the midpoint
of every M6 pin, so each partition's current enters the top's grid along its
pins' midline. The top's grid now has a VSS strap on each midline with a VDD
strap beside it, M8 at the pins' 5.4 um pitch and M9 at 23 pitches to the
partition pitch (doc/plan.rst, "Power grid"). The new placement got a clock
tree 18 levels deep from the tree builder, so the top's tree now starts from a
root buffer placed above the clock port (flow/csx_top/settings.tcl). The
records are [runs/r14_top_grid.rst](runs/r14_top_grid.rst),
[runs/r15_release.rst](runs/r15_release.rst) and
[runs/r16_overflow.rst](runs/r16_overflow.rst) (`make release` as one command).

- Signed off under the release bars: csx_part (SIGNOFF PASS, r12's release
  run, on the partition that r14 and r15 rebuilt to the same netlist, sha256
  837453248b9e, and the same GDS) and csx_top (SIGNOFF PASS, r15's release run,
  30 checks, record 17 of 17 against r14's recording run, 6,948 s; netlist
  sha256 7bb474111ec6).
- One whole sign-off from a clean checkout: `make signoff SIGNOFF_FLAGS=--record`
  in a fresh clone of commit b1076a2 rebuilt both levels to the same files
  (every final netlist, DEF, GDS and SPEF of the same sha256), gave SIGNOFF
  PASS at both levels (partition 27 checks, top 28; lock had nothing to compare
  outside the working checkout) and passed every own check, scan-sim, the gate
  checks and `make equiv` (3 h 55 min beside the release run).
- Hand-off views: `make handoff HANDOFF_RUN=r15` wrote 42 views into
  build/handoff with a manifest naming the commit and run of each, and
  `make handoff-check` found all 24 figures (each level, mode and corner's worst
  setup and hold) equal to sign-off's (0.000 ps apart); its fault case fails as
  it must. The views and their use are described in doc/integration.rst.
- `make release HANDOFF_RUN=r16` as one command (r16), in the working
  checkout from commit 1ba0afc (the hand-off manifest names acfce80, a
  records-only commit made during the run) on a build folder that started
  empty and was rebuilt to the same files: the partition's and the top's recording runs
  (SIGNOFF PASS, 28 and 29 checks; runs/signoff.csv written again with the
  same figures), every own check with its fault case, scan-sim, the gate
  checks and `make equiv`, then both levels under the release bars (SIGNOFF
  PASS, 29 and 30 checks, record 17 of 17 each) and the hand-off (42 views);
  exit 0 in 7,017 s. `make handoff-check` then found all 24 figures equal to
  sign-off's (0.000 ps apart), and its fault case failed as it must. r15 had
  run the same steps apart (runs/r15_release.rst).
- Release 1.0 is the layout built at commit 428da06 (runs/r11_release.rst);
  r12 and r13 are recorded in runs/r12_flat_and_grid.rst and
  runs/r13_ci_and_release.rst.

## Targets and measured results

Runs are recorded in [runs/runs.rst](runs/runs.rst). Figures named r16 come
from `make release HANDOFF_RUN=r16` from commit 1ba0afc, on the same layouts
rebuilt byte for byte. Figures named r15 come
from the top's release run on the layouts of commit c2e1e27 and the clean
sign-off of commit b1076a2, which rebuilt the same layouts; figures named r14
from the runs on the layouts of commit c2e1e27 (the top's recording run and the
own checks on both levels); figures named r12 from the runs at commit ed460df,
whose partition r14 and r15 rebuilt unchanged (partition: its release run). "sign-off"
is the level's whole `signoff run`, "check-NAME" the project's own check
(`make check-NAME`) on the same layouts.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed, record 17 of 17 (r12 and r16) | r16 `make release` (release run), r12 sign-off (release run) | met |
| Whole sign-off from a clean checkout | SIGNOFF PASS at both levels, every own check passes | `make signoff` in a fresh clone of b1076a2: SIGNOFF PASS at both levels, every own check passes, exit 0 (14,107 s) | r15 clean sign-off | met |
| Release | `make release`: recording runs, each level under the release bars, hand-off views, then `make handoff-check` | exit 0 in 7,017 s (SIGNOFF PASS in all four runs, every own check passes, 42 views); handoff-check 24 of 24 figures equal to sign-off's, its fault case fails | r16 `make release` | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks passed, record 17 of 17 (r15: 6,948 s; r16 the same) | r16 `make release` (release run), r15 sign-off (release run) | met |
| Setup at SS, every mode | 709 ps | partition +2.5 ps; top 0.0 ps (met; u_packer.tone_queue to a scan lockup latch) | r12 (partition), r14 sign-off (top) | met |
| Hold at SS, TT and FF, every mode | 0 or more | partition +0.9 ps; top +3.6 ps (FF, shift, u_apb.wdata_q[0] to u_regs.wdata_q[0]), +4.9 ps in func | r12 (partition), r14 sign-off (top) | met |
| Flat timing across the hierarchy | every mode at SS and FF | met in func, shift and bist at SS and FF: setup 0.0 ps, hold +17.0 ps at SS and +2.3 ps at FF (shift) | r14, check-flat | met |
| Skew and insertion delay | 60 ps in a partition, 120 ps across the hierarchy, every mode | func, shift and bist alike at SS: 17.7 ps in a partition, 100.1 ps across the hierarchy, insertion 329.8 to 429.9 ps (mean 378.2); at FF 15.9 ps in a partition and 60.1 ps across the hierarchy in func and bist, 62.2 ps in shift, where the 80 APB flops on clk_core are the earliest sinks (214.8 ps) | check-skew on the layouts of commit a633660 | met in every mode (19.9 ps of margin across the hierarchy at SS) |
| Port registers of one interface | within 5% of the period (35.45 ps) of their mean | partition 13.4 ps (FF); top 23.4 ps (TT, u_parser.pin_data[50], 1,078 registers) | r12 (partition), r14 sign-off clocks | met |
| Clock slew at TT | at most 60 ps | partition 48.8 ps; top 54.3 ps (u_packer.frame_tones[1]) | r12 (partition), r14 sign-off clocks | met |
| Static IR drop | 3% for both levels at 1.25 times the workload power; shares 1.9% top, 0.5% partition | partition 0.33% (VSS), 0.29% (VDD); top sign-off 1.56% (VDD, 9.81 mV) and 1.50% (VSS, 9.43 mV) at u_part1; both levels at 1.25 times 2.36%; check-ir-pins 1.357% and 1.497% | r14 sign-off ir, check-ir, check-ir-pins | met, 0.34 points of margin at the top |
| Hold buffers | under 7% of cell area | partition 0.66%, top 6.39% (port steps' buffers counted) | r14, check-hold | met (0.6 points of margin at the top) |
| SLVT share of cells | under 35% | partition 12.5%, top 24.9% | r14, check-slvt | met |
| Partition utilization | 64% (check holds 63-65%) | 63.7% of the rows | r14, check-utilization | met |
| Outline | die_area_um2 at most 31,000 (partition) and 200,000 (top), 2:1 top | partition 30,563 (130.41 x 234.36 um); top 195,376 (625.97 x 312.12 um, 2.006) | r12 sign-off goals | met |
| Channels between partitions | at most 12 um, free of cells | 9.99 um, no rows, no cells | r14, check-channels | met |
| Scan chains | 24 a partition, 16 top, within 2%, lockups at ends and tree changes | 24 x 692-693 a partition (16,624 flops), 16 x 697-698 at the top (11,159 flops), 96 partition chains passed through; balance 0.14% | r14, check-scan | met |
| Scan shift simulation | every chain of each final netlist, in and out | 24 and 112 chains, 0 mismatches; a cut chain fails | r14, scan-sim | met |
| Four-state reset (R5) | no control output unknown after reset | passes on RTL and netlist, three reset orders | r14, reset-xcheck | met |
| Read latency | at most 7 cycles from the first cycle of pc_req_valid | 7 on the routed netlist (1,828 reads); 6 in the workload | r14, read-latency; sign-off bench | met |
| March C- under TAP control | all 29 SRAMs pass on the final netlists | BISTSTAT done, no fail bit | r14, march-tap | met |
| Equivalence | each level's last netlist equal to its RTL, in CI | both proved: the partition by search (43.9 s), the top by replaying its kept certificate, made again for r14's netlist (4.9 s); a changed gate is found at the partition (exit 1) and the top's certificate is refused on a changed gate (exit 2); sign-off's own equiv passes | r14, make equiv; r14 sign-off | met |
| Router DRC | none | 0 markers at both levels; sign-off drc passes | r12 (partition), r14 | met |
| Coverage | 90% of lines and branches | partition 100% / 99.4%; top 100% / 100% | r12 (partition), r14 sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 control | partition 86.7% and 95.0%; top 90.0% and 85.0% | r12 (partition), r14 sign-off mutants | met |
| Throughput | slots_per_tone at most 72 | 72 at both levels | r12 (partition), r14 sign-off bench | met |
| Power at the workload | | partition 92.47 mW; top 434.0 mW for the block (SS, estimates: the SRAM view is typical-only) | r12 (partition), r14 sign-off power | measured |
| CI | the flow through detailed routing at every level, eqcheck, coverage; aim 30 min, at most 180 | 54.1 minutes (3,246 s) in a clean replica of `.ci/run` at commit f52bdb8, which rebuilt the top's netlist (7bb474111ec6) and replayed its certificate; 64.9 minutes (3,896 s) at commit 016eb7f, beside a whole sign-off run; 32.9 minutes (1,974 s) at commit 26eb0c5 on r16's machine, beside the top's sign-off run, with the same top netlist and its certificate replayed; 25.0 minutes (1,502 s) at commit 5b40e1a, alone on the machine | r14, r15 and r16 CI replicas | within the limit; within the aim in r16's replica alone on the machine |
| Cells | 62,000 a partition, 25,000 top (plan: 33,000 top, doc/plan.rst) | partition 66,723 synthesized; top 32,828 synthesized | r12 sign-off size | over the partition's figure, see doc/plan.rst |

## Open items

[signoff/pending](signoff/pending) is empty: no sign-off or own check fails at
either level. Open:

- The top's global route still ends over the adjusted capacity before detailed
  routing: 84 tracks on 84 gcell edges at the groute stage's first route, 134
  after its repair, and 146 on 143 in the detailed-routing stage's own global
  route, from which detailed routing starts. Every such edge still has free
  tracks, and the detailed router left no marker. At the first route all of
  them are horizontal edges in the strips above and below the partitions.
  In the south strip the cause is the read-data join: the RTL and the plan
  write it as an OR chain, each partition ORing its word into one 384-bit bus,
  but synthesis joins each bit into one OR4 beside the gather register (below
  u_part2), so the words of u_part0 and u_part1 both cross the strip's middle
  (768 wires where the chain has 384). In the north strip it is the cin_data
  broadcast to all four partitions. r15 tried nine changes and r16 sixteen
  more (ten whole top flows, and six routes of the detailed-routing stage's
  global route alone; runs/r15_release.rst, "Global routing before detailed
  routing", and runs/r16_overflow.rst); none reached 0 before detailed
  routing:
  - lower reserves keep the placement and tree but leave 1 to 6 tracks, since
    the router ends its rounds by itself a few tracks above any line (also
    with 200 rounds allowed); the best, M2 0.15, M3 0.2 and M4 to M7 0.10,
    left 1 track;
  - the chain kept by synthesis with each link held below its partition took
    the first route from 84 tracks to 5 at the release's reserves, but on
    every netlist with the chain the tree builder ran a trunk of one-load
    buffers to one end of the die (8 to 19 levels, earliest register 255 to
    340 ps against 114), whatever the tree options tried, and the repair's
    buffers then raised the overflow again (6 tracks at best before detailed
    routing, edges short of real tracks in five of seven trials).
  A fix needs the chain with a tree built for its placement and work on the
  north strip; it changes the top's netlist, so its equivalence certificate,
  the whole sign-off and the release would be made again. No change is in the
  layout of release 1.1.

Weaknesses that no check fails:

- The partition's global route also ends over its adjusted capacity before
  detailed routing: 5 tracks on 5 gcell edges (M2 to M6 at 0.25), with no
  router marker (r16's rebuild of release 1.1). It was not worked on.
- The top's tree depth rests on the tree builder's choices, which follow small
  changes: on r14's placement it put its own root 210 um east of the clock
  port (18 levels, registers at 540 ps at the tree stage), and with the root
  placed by the flow it built 17 levels when the APB clock's port came first in
  its list and 12 levels (371 ps) when the root's net came first. The flow
  fixes the place and the order; the depth is still the tool's. On the deep
  tree the register branches' delay balanced the levels (registers 561.6 ps,
  partitions' registers 547.5 ps) and setup held, but sign-off's 5% derate on
  the longer insertion took hold at FF to -6.4 ps on pc_req_index, whose
  setup at SS had 9 to 13 ps, so no buffer could mend it.
- Skew across the hierarchy is 100.1 ps at SS against 120 (57.0 in r12), and
  the top's hold buffers are 6.39% of cell area against 7% (4.39% in r12).
- The APB registers behind the clock mux get their own tree in a second pass,
  not balanced with the core tree: in shift they stand about 45 ps after the
  core registers (worst hold in shift at FF +3.6 ps, u_apb.wdata_q[0] to
  u_regs.wdata_q[0]).
- check-ir-pins leaves out the pin metal between each midpoint and its via,
  which sign-off counts; on r14's grid a via stands on each VSS midpoint, and
  the check now reads such a via as the midpoint's own node (0.032 um apart
  at most).
- The top's equivalence search is a race between its threads: on r12's
  netlist six searches side by side gave two proofs and four runs without an
  answer, and one such run failed CI (r13). CI therefore replays a certificate
  kept from a passing search (tools/README.rst), which holds for that netlist
  alone: a changed top netlist needs `make equiv-cert-csx_top` again, or CI
  falls back to a search that can end without an answer.
- When the partition's sign-off run does not match the partition's current
  GDS, or is being made, the top's sign-off takes the partition's power as 0 W
  and passes its ir with only a note. The GDS is now streamed without dates and
  both IR checks fail on such a run, but sign-off itself does not.
- The layout flow's timer and sign-off's read the clock up to 9 ps apart at
  the partition's input port registers and 16 ps at the top's rx_ registers
  (sign-off later), on the same SPEF. The routed port step (flow/lib/eco.tcl)
  covers this with floors measured on these layouts (10 ps partition, 20 ps
  top), not by a shared timing model, so a changed tree can move the figures
  (r14: the deep tree took the rx_ and ch_data port registers to -6.2 ps).
- The top's placed and routed slack moves by tens of ps with small changes of
  the partition's views, since placement is timing-driven with them.
- The equivalence proofs, the scan shift and the gate-level simulations ran on
  zero-delay netlists.
- The hand-off's GDS and SPEF views carry the date they were written (the GDS
  in its library and structure records, the SPEF in its `*DATE` line), so two
  hand-offs of the same layout differ in those bytes: r15's two hand-offs had
  the same sha256 for the other 34 views and equal GDS and SPEF once the dates
  were left out.
- The SLVT cells' simulation models are the RVT models renamed.
- The partition bench catches 26 of 30 mutants over all modules, exactly the
  bar. The four survivors cannot be caught from the partition's ports
  (doc/plan.rst, "Verification").
- The Ng = 16 tone sets used by the testbench were typed in from the rule of
  the 802.11ax feedback tone tables; the table itself was not at hand to
  compare against.
- The March C- engines use all-0 and all-1 words, so coupling faults between
  the bits of one word are not covered.
- tx_tready drives the enables of the 128 output registers, as AXI-Stream asks
  of a registered master; it is among the worst setup paths at every top run.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` runs two halves side by side, the layout half first in make's list
so that it starts at once. A clean replica of CI took 53.5 minutes (3,208 s)
at commit f1d6a40 (r13), and on r16's machine, where the same steps ran faster,
32.9 minutes (1,974 s) at commit 26eb0c5 beside a sign-off run and 25.0 minutes
(1,502 s) at commit 5b40e1a alone; the aim is 30 minutes and the limit 180. The function half (`ci-function`) runs
the model's tests, the sign-off function checks (lock, design, testbench) of
both levels, the mutants and coverage, and the carry and edge runs with their
failing cases. The layout half (`ci-layout`) runs the flow at full size from
synthesis to GDS at both levels (`make layout`), then sign-off's constraint,
SDC, exception, macro, grid, routing and slack checks on each routed level,
the floorplan check, `signoff run --early` on each placed level, the
equivalence proofs, the scan shift simulation, the gate-level checks (four-state
reset, read latency, March C- under the TAP) and the project's own target checks
with their failing cases. A check that fails passes CI only where
signoff/pending lists it. Each stage of the flow reruns only when the content of
its inputs changes. `make signoff` runs the layout, the whole `signoff run` of
each level and all the project's own checks; it runs outside CI. `make release
HANDOFF_RUN=NAME` runs `make signoff` with `--record`, then each level's
`signoff run --release`, then `make handoff`. `make groute-trial-NAME` routes
the top's clock-tree database once more with flow/csx_top/trials/NAME.tcl
(`base` for none) and summarises where the edges over capacity lie; no stage
reads it.

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
The flow keeps to OpenROAD's commands; the layout tool's own commands stand in
tools/ as step hooks, and tools/ alone names the tools.

| Folder | Content |
| --- | --- |
| rtl/ | SystemVerilog RTL: common wrappers, the partition, the top, and the generated schedule package |
| tb/ | the top-level testbench, the partition bench, the scan and gate-level benches and the SRAM simulation models |
| model/ | the bit-exact reference model, the schedule generator and the vector generator |
| tests/ | generated test vectors, and the scan and gate-level simulation makefiles |
| constraints/ | SDC by level and mode (func, shift, bist) |
| flow/ | the layout flow's Tcl library, the per-level floorplan, pin, macro, grid, bump and settings scripts, and the top's global-route trials |
| checks/ | the project's own checks of targets that sign-off does not measure |
| signoff/ | sign-off configuration, the locked limits, the generated bump points and the pending list |
| tools/ | the tools' commands, the synthesis script, the layout tool's hooks and the equivalence jobs |
| doc/ | plan (specification), interface, design review, integration notes |
| runs/ | the table of runs, run records, sign-off records and layout pictures |
