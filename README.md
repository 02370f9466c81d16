# Murcia-CSX

Murcia-CSX is the inter-AP CSI compression and matrix-store block of a Wi-Fi 8
access point chip, built on ASAP7 at 1.41 GHz (709 ps). It compresses local
beamforming matrices into 802.11 compressed-beamforming angles (12 Givens angles,
96 bits a tone), sends them to the peer access points in CRC-protected frames,
rebuilds the peers' reports into 4x4 matrices with CORDIC rotations, and keeps
2,048 of them for the precoder, which reads any one in 6 cycles. It is built as
four copies of a hardened partition (`csx_part`, L = 3 rotators each) and a top
(`csx_top`) with 29 SRAMs in all.

![Placed top level](runs/csx_top_place.png)

The block is **not signed off**. This revision reaches placement at both levels;
clock trees, routing, GDS and the whole sign-off run are open (see below).

## Targets and measured results

Figures at placement are on an ideal clock, before the clock tree. Runs are
recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Setup at SS, func | 709 ps, within 5% at placement (WNS at least -35 ps) | partition 0.0 ps, top -12.2 ps | r04 bc07474, r06 1218cee | met at both levels |
| Setup at SS, bist | as func | partition 0.0 ps, top -12.2 ps | r04 bc07474, r06 1218cee | as func |
| Hold at SS, placement | 8 ps uncertainty | partition +30.0 ps, top +21.0 ps | r04, r06 1218cee | met on an ideal clock; FF not run |
| SLVT share of cells | under 35% | partition 11.7%, top 16.0% | r04, r06 1218cee | met at placement |
| Partition utilization | 64% | 58.2% placed | r04 | met at placement, routing growth to come |
| Channels between partitions | at most 12 um, free of cells | 10.0 um, no cells | r06 1218cee | met |
| Top outline | 2:1, partitions in a row | 676.0 x 336.4 um (2.009) | r06 1218cee | met |
| Cells | 62,000 a partition, 25,000 top | 66,729 (L = 3) and 33,011 at synthesis | bc07474 (r01: 65,333), 1218cee | over the plan, see doc/plan.rst |
| Throughput | slots_per_tone at most 72 | 72 | testbench workload, 36e108c | met in RTL |
| Read latency | at most 7 cycles from pc_req_valid | 6 (workload), 7 (hammer) | testbench, 36e108c | met in RTL, routed netlist not simulated |
| Scan chains | 24 a partition, 16 top, within 2% | 16,624 and 11,125 scan flops placed, chains not stitched | r04, r06 1218cee | open |
| Skew | 60 ps partition, 120 ps hierarchy | not measured (no clock tree) | | open |
| Hold buffers | under 7% of cell area | not measured | | open |
| Static IR drop | 3% at 1.25 times the workload power | not measured | | open |
| Port budgets | pc_ 461 ps, ch_ 319 ps, tx_/rx_ 355 ps, APB 4 ns, TAP 8 ns | in the SDC; early sign-off passes | r06 1218cee | constraints met, routed slack not run |
| Testbench | BENCH PASS on every run | 11 top runs and 12 partition runs pass | signoff --only design,bench, 5a37957 | met |
| Mutants | 85% of 30, 70% of 20 control | partition 86.7% and passes (with its own bench), top 90% and 85% | signoff --only bench,mutants, 5a37957 | met; the partition's own-bench share alone (70%, 65%) is below the release bar |
| Sign-off | SIGNOFF PASS at both levels | whole run not made | | open |

## Open items

- Clock trees, routing, GDS, the partition's final views and a whole
  `signoff run` at each level are not done, so skew, hold buffers, IR drop,
  router DRC and the routed read latency are not measured.
- Scan flops are swapped in at placement, but the chains are not stitched and
  no lockup latch is connected yet, so chain balance and the scan shift
  simulation are open.
- The partition passes its mutant check only with its own extra bench, which
  does not count at a release: the top-level bench alone catches 70% and 65%.
- The top's placed slack (-12.2 ps) is a good placement rather than a robust
  margin: variants of the last RTL change placed between -113 and -283 ps
  (runs/r05_top_timing.rst).
- The partition is 5% and the top 32% over their planned cell counts
  (doc/plan.rst, "First synthesis").
- The Ng = 16 tone sets used by the testbench were typed in from the rule of
  the 802.11ax feedback tone tables; the table itself was not at hand to
  compare against.
- RTL assertions fire in a simulation that starts from random register values
  before reset has acted; sign-off's own simulations start from reset.
- The March C- engines use all-0 and all-1 words, so coupling faults between
  the bits of one word are not covered.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

`make check` runs the model's tests and the sign-off function checks (lock,
design and testbench) of both levels. `make ci` adds the mutants, the flow at
full size through placement at both levels, the partition's abstract and
views, the floorplan target check (and its failing case), and
`signoff run --early` on each level's placed DEF. Each stage of the flow reruns
only when the content of its inputs changes.

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
The flow keeps to OpenROAD's commands, and tools/ alone names the tools.

| Folder | Content |
| --- | --- |
| rtl/ | SystemVerilog RTL: common wrappers, the partition, the top, and the generated schedule package |
| tb/ | the top-level testbench and the SRAM simulation models |
| model/ | the bit-exact reference model, the schedule generator and the vector generator |
| tests/cases/ | generated test vectors |
| constraints/ | SDC by level and mode (func, shift, bist) |
| flow/ | the layout flow's Tcl library and the per-level floorplan, pin, macro and grid scripts |
| checks/ | the project's own checks of targets that sign-off does not measure |
| signoff/ | sign-off configuration and the locked limits; a pending list is added for each miss that sign-off reports |
| doc/ | plan (specification), interface, design review, integration notes |
| runs/ | the table of runs, run records and layout pictures |
