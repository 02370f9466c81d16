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

The block is **not signed off**. The partition is: its whole `signoff run`
gives SIGNOFF PASS under the release bars (r12). The top's gives SIGNOFF OPEN
in its recording run (r12) and SIGNOFF FAIL under the release bars (r13): every
check but ir passes, and ir stays open because the command draws each
partition's current at one node (a `tool:` row in
[signoff/pending](signoff/pending)), which the release bars fail. The project's stand-in for the top's drop
(check-ir-pins) reads 1.86% against the top's 1.9% share, and the project's flat
timing across the hierarchy now passes in every mode at SS and FF
(runs/r12_flat_and_grid.rst).

The RTL is frozen at commit 4edd4c3 (doc/plan.rst, "RTL freeze"): from then on
an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

## Release 1.0, r12 and r13

Release 1.0 is the layout built at commit 428da06 (runs/r11_release.rst). r12
changed the top alone: its register branches now wait one buffer for the
partitions' registers, the leaves that take an SRAM's clock get the next
larger buffer, and M9 carries 2 um straps; the GDS is streamed without dates.
At commit ed460df `make layout` rebuilt both levels (the partition's database
is r11's), the partition ran `signoff run --release`, the top `signoff run
--record` (runs/signoff.csv), and every own check ran on the same layouts; the
record, with every verdict line, is
[runs/r12_flat_and_grid.rst](runs/r12_flat_and_grid.rst). r13 changed no
design file or layout script: it replaced the top's equivalence search in CI
by a replayed certificate, reordered CI, tried the command's ir rows again and
made the top's `--release` run on r12's layouts
([runs/r13_ci_and_release.rst](runs/r13_ci_and_release.rst)).

- Signed off: csx_part (SIGNOFF PASS under the release bars, record 17 of 17).
- Not signed off: csx_top. Its recording run gives SIGNOFF OPEN (ir open on
  `tool:` rows alone). Its `--release` run on the same layout (r13,
  runs/r13_ci_and_release.rst) gives SIGNOFF FAIL: 29 checks passed, record 17
  of 17, ir failed on the same `tool:` rows, since the release bars fail an
  open item.
- Open: the top's ir (`tool:` rows), with check-ir-pins standing in (1.86% and
  1.85% against 1.9%), and check-ir, which takes sign-off's top figure.
- Hand-off views: `make handoff` writes them into build/handoff from the final
  layouts, with a manifest naming the commit and run of each view; the views
  and their use are described in doc/integration.rst. `make handoff-check`
  compares a plain timer session on them with sign-off's worst setup and hold
  (all 24 figures within 0.001 ps on r12's views, and on r11's).

## Targets and measured results

Runs are recorded in [runs/runs.rst](runs/runs.rst). Figures named r12 come
from the runs at commit ed460df (partition: its release run; top: its recording run): "sign-off" is the level's whole
`signoff run`, "check-NAME" the project's own check (`make check-NAME`) on the
same layouts.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed, record 17 of 17 | r12 sign-off (release run) | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, ir open (`tool:` rows); under the release bars SIGNOFF FAIL: 29 passed, record 17 of 17, ir failed on the same rows | r12 sign-off (recording run); r13 release run on r12's layout | open (ir, `tool:`) |
| Setup at SS, every mode | 709 ps | partition +2.5 ps; top 0.0 ps (met; u_packer.tone_queue to a scan lockup latch), pc_rsp_data outputs +35.4 ps | r12 sign-off | met |
| Hold at SS, TT and FF, every mode | 0 or more | partition +0.9 ps; top +1.5 ps (FF, func and shift, u_input.pin_data[139] to pin_data[142]/SI) | r12 sign-off | met |
| Flat timing across the hierarchy | every mode at SS and FF | met in func, shift and bist at SS and FF: setup 0.0 ps (a lockup latch borrowing), hold +15.1 ps at SS and +2.5 ps at FF (r11: setup at SS -13.6 ps on pc_req_index) | r12, check-flat | met |
| Skew and insertion delay | 60 ps in a partition, 120 ps across the hierarchy | 17.7 ps in a partition (15.9 at FF); 57.0 ps across the hierarchy at SS (43.2 at FF); insertion 320.4 to 377.5 ps, mean 356.3, at SS; the top's registers at 347.6 ps, the partitions' at 351.8 to 363.1 | r12, check-skew | met |
| Port registers of one interface | within 5% of the period (35.45 ps) of their mean | partition 13.4 ps (FF); top 27.4 ps (SS, u_input.pin_data[4], 1,078 registers) | r12 sign-off clocks | met |
| Clock slew at TT | at most 60 ps | partition 48.8 ps; top 52.3 ps (u_parser.queue_data[2][75], an SRAM leaf) | r12 sign-off clocks | met |
| Static IR drop | 3% for both levels at 1.25 times the workload power; shares 1.9% top, 0.5% partition | partition 0.33% (VSS), 0.29% (VDD); top sign-off 2.77% (VSS) and 2.30% (VDD) at the partitions' single nodes; check-ir-pins 1.86% (VDD) and 1.85% (VSS); both levels at 1.25 times: 3.87% with sign-off's top figure, 2.74% with check-ir-pins' | r12 sign-off ir, check-ir, check-ir-pins | open (`tool:` rows); check-ir-pins met, 0.04 points of margin |
| Hold buffers | under 7% of cell area | partition 0.66%, top 4.39% (port steps' buffers counted) | r12, check-hold | met |
| SLVT share of cells | under 35% | partition 12.5%, top 24.4% | r12, check-slvt | met |
| Partition utilization | 64% (check holds 63-65%) | 63.7% of the rows | r12, check-utilization | met |
| Outline | die_area_um2 at most 31,000 (partition) and 200,000 (top), 2:1 top | partition 30,563 (130.41 x 234.36 um); top 195,376 (625.97 x 312.12 um, 2.006) | r12 sign-off goals | met |
| Channels between partitions | at most 12 um, free of cells | 9.99 um, no rows, no cells | r12, check-channels | met |
| Scan chains | 24 a partition, 16 top, within 2%, lockups at ends and tree changes | 24 x 692-693 a partition (16,624 flops), 16 x 697-698 at the top (11,159 flops), 96 partition chains passed through; balance 0.14% | r12, check-scan | met |
| Scan shift simulation | every chain of each final netlist, in and out | 24 and 112 chains, 0 mismatches; a cut chain fails | r12, scan-sim | met |
| Four-state reset (R5) | no control output unknown after reset | passes on RTL and netlist, three reset orders | r12, reset-xcheck | met |
| Read latency | at most 7 cycles from the first cycle of pc_req_valid | 7 on the routed netlist (1,828 reads); 6 in the workload | r12, read-latency; sign-off bench | met |
| March C- under TAP control | all 29 SRAMs pass on the final netlists | BISTSTAT done, no fail bit | r12, march-tap | met |
| Equivalence | each level's last netlist equal to its RTL, in CI | both proved: the partition by search (39.8 s), the top by replaying its kept certificate (4.5 s; its search ends without an answer in about two runs of three); a changed gate is found at the partition (exit 1) and the top's certificate is refused on a changed gate (exit 2) | r13 CI replica of 718b1c1 (r12's layouts), make equiv | met |
| Router DRC | none | 0 markers at both levels; sign-off drc passes | r12 | met |
| Coverage | 90% of lines and branches | partition 100% / 99.4%; top 100% / 100% | r12 sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 control | partition 86.7% and 95.0%; top 90.0% and 85.0% | r12 sign-off mutants | met |
| Throughput | slots_per_tone at most 72 | 72 at both levels | r12 sign-off bench | met |
| Power at the workload | | partition 92.47 mW; top 433.6 mW for the block (SS, estimates: the SRAM view is typical-only) | r12 sign-off power | measured |
| CI | the flow through detailed routing at every level, eqcheck, coverage; aim 30 min, at most 180 | 53.5 minutes (3,208 s) in a clean replica of `.ci/run` at commit f1d6a40; CI of r12's landing (7a57c28) failed after 5,584 s on the top's equivalence search, since replaced (runs/r13_ci_and_release.rst) | r13 CI replica | within the limit, over the aim |
| Cells | 62,000 a partition, 25,000 top (plan: 33,000 top, doc/plan.rst) | partition 66,723 synthesized; top 32,828 synthesized | r12 sign-off size | over the partition's figure, see doc/plan.rst |

## Open items

Each row of [signoff/pending](signoff/pending) is an open item:

- **Top IR drop in sign-off** (csx_top:ir:drop/VDD and VSS, `tool:`): 2.30%
  and 2.77% against the top's 1.9% share (r12). The analysis draws each
  partition's whole current at one node at the centre of its outline, though
  the partition's view lists every M6 strap as a pin and the top lands its M7
  vias on them; tried again with the command's version 1.6d in r12 and again
  in r13 (2.303% and 2.768%, the same node), the same.
  `make check-ir-pins` stands in: it adds back the pin metal from sign-off's
  own segment currents and takes the worst M6-M7 via at each partition's pins,
  and reads 1.86% (VDD) and 1.85% (VSS), under the share by 0.04 points. It
  leaves out any current that the solver would spread differently inside the
  partition.
- **check-ir** (`tool:`): the sum of both levels at 1.25 times the workload
  power takes the top's figure from sign-off's ir, 3.87% against 3%; with
  check-ir-pins' figure the sum is 2.74% and 2.72%.

Weaknesses that no check fails:

- The top's drop at the partitions' pins (check-ir-pins) passes by 0.04
  points. Wider M8 straps took it to 1.63% and 1.46%, but moved the placement
  and with it the tree builder's tree (registers at 480 to 510 ps, flat setup
  -11.4 ps on tx_tdata; trials t2 and t4 of r12).
- The top's tree comes from the tree builder, whose result follows small
  changes of placement: on r11's placement its registers stand at 358 ps at
  the tree stage, on two others at 484 and 490 ps. The register branches'
  delay (flow/lib/block_clock.tcl) balances the levels on any of them, but the
  insertion is the tree builder's.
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
  top), not by a shared timing model, so a changed tree can move the figures.
- The top's placed and routed slack moves by tens of ps with small changes of
  the partition's views, since placement is timing-driven with them.
- The top's global route ended with 65 tracks over on 65 gcell edges before
  detailed routing, which left no marker (r12).
- The equivalence proofs, the scan shift and the gate-level simulations ran on
  zero-delay netlists.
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
at commit f1d6a40 (r13); the aim is 30 minutes and the limit 180. The function half (`ci-function`) runs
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
`signoff run --release`, then `make handoff`.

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
| flow/ | the layout flow's Tcl library and the per-level floorplan, pin, macro, grid, bump and settings scripts |
| checks/ | the project's own checks of targets that sign-off does not measure |
| signoff/ | sign-off configuration, the locked limits, the generated bump points and the pending list |
| tools/ | the tools' commands, the synthesis script, the layout tool's hooks and the equivalence jobs |
| doc/ | plan (specification), interface, design review, integration notes |
| runs/ | the table of runs, run records, sign-off records and layout pictures |
