Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 21 ps of
setup uncertainty. Up to r06 the figures are at placement, on an ideal clock;
from r07 on they are after the clock tree, and from r08 on after detailed
routing, by the router's own extraction unless the row says sign-off. WNS and
TNS are for the func mode unless the row says otherwise; hold is the worst hold
slack at SS (FF where given). Overflow is the global router's count of tracks
over capacity at its end, DRC the detailed router's markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 16a3d68
     - csx_part
     - synthesis, L = 3 to 8
     - see r01
     - 
     - 
     - not run
     - not run
     - 18,060 at L = 3
   * - r02
     - 9506f1d
     - csx_part
     - placement
     - -72.4
     - -4.31
     - +14.3
     - not run
     - not run
     - 18,782
   * - r02
     - 9506f1d
     - csx_top
     - placement
     - -731.0
     - -734.9
     - -4.1
     - not run
     - not run
     - 134,992
   * - r03
     - 6bc2a8f
     - csx_part
     - placement with scan flops
     - 0.0 (bist -530.9)
     - 0.0 (bist -258.2)
     - +30.7
     - not run
     - not run
     - 20,057
   * - r03
     - 6bc2a8f
     - csx_top
     - placement with scan flops
     - -331.8
     - -36.6
     - +16.4
     - not run
     - not run
     - 146,648
   * - r04
     - bc07474
     - csx_part
     - placement with scan flops
     - 0.0 (bist 0.0)
     - 0.0 (bist 0.0)
     - +30.0
     - not run
     - not run
     - 20,188
   * - r05
     - 9e2762e
     - csx_top
     - placement with scan flops
     - -44.2 (bist -49.2)
     - -0.19 (bist -0.21)
     - +16.0
     - not run
     - not run
     - 148,233
   * - r06
     - 1218cee
     - csx_top
     - placement with scan flops
     - -12.2 (bist -12.2)
     - -0.03 (bist -0.03)
     - +21.0
     - not run
     - not run
     - 148,178
   * - r07
     - 27d9f2a
     - csx_part
     - clock tree, trial
     - -0.1
     - -0.0001
     - -32.2
     - not run
     - not run
     - see r07
   * - r08
     - 6a59239
     - csx_part
     - detailed routing
     - 0.0
     - 0.0
     - +8.1 (FF +2.7)
     - not recorded
     - 0
     - see r08
   * - r08
     - 5d6ab89
     - csx_top
     - detailed routing
     - -13.8
     - -1.6
     - see r08
     - not recorded
     - 0
     - see r08
   * - r09
     - d12537a
     - csx_part
     - GDS, whole sign-off
     - 0.0 (sign-off hold FF -2.2)
     - 0.0
     - +2.3 (FF +0.3)
     - not recorded
     - 0
     - 20,339
   * - r09
     - d12537a
     - csx_top
     - GDS, whole sign-off
     - 0.0
     - 0.0
     - +13.8 (FF +4.0)
     - not recorded
     - 0
     - 148,736
   * - r09
     - 92ab679
     - csx_part
     - GDS, whole sign-off
     - -1.7 (sign-off +3.6)
     - -0.008
     - +13.5 (FF +1.5)
     - 4
     - 0
     - 20,453
   * - r09
     - 9816fab
     - csx_top
     - GDS, whole sign-off
     - -0.2 (sign-off -9.1)
     - -0.0002
     - +19.6 (FF +1.3)
     - 12
     - 0
     - 148,830
   * - r10
     - 740de4d
     - csx_part
     - GDS, whole sign-off
     - -3.0 (sign-off +2.0)
     - -0.009
     - +15.2 (FF +2.1; sign-off -3.3)
     - 5
     - 0
     - 20,382
   * - r10
     - 740de4d
     - csx_top
     - GDS, whole sign-off
     - 0.0 (sign-off met)
     - 0.0
     - FF +5.0 (sign-off +4.7)
     - 9
     - 0
     - 136,701
   * - r11
     - 428da06
     - csx_part
     - GDS, whole sign-off, release
     - -3.0 (sign-off +2.5)
     - -0.009
     - +15.2 (FF +3.9; sign-off +0.9)
     - 5
     - 0
     - 20,388
   * - r11
     - 428da06
     - csx_top
     - GDS, whole sign-off, release
     - 0.0 (sign-off met)
     - 0.0
     - FF +3.3 (sign-off +3.0)
     - 110
     - 0
     - 136,643
   * - r12
     - ed460df
     - csx_part
     - GDS (r11's database), release run
     - -3.0 (sign-off +2.5)
     - -0.009
     - +15.2 (FF +3.9; sign-off +0.9)
     - 5
     - 0
     - 20,388
   * - r12
     - ed460df
     - csx_top
     - GDS, recording run
     - 0.0 (sign-off met)
     - 0.0
     - FF +2.5 (sign-off +1.5)
     - 65
     - 0
     - 136,556
   * - r13
     - ed460df
     - csx_top
     - r12's GDS, release run (SIGNOFF FAIL on the ir ``tool:`` rows alone)
     - sign-off met
     - \-
     - sign-off +1.5
     - \-
     - \-
     - \-
   * - r14
     - c2e1e27
     - csx_top
     - GDS, recording run (SIGNOFF PASS)
     - -1.0 (sign-off met)
     - -0.001
     - FF +4.1 (sign-off +3.6)
     - 134
     - 0
     - 137,069
   * - r15
     - b1076a2
     - both
     - r14's GDS: the top's release run (SIGNOFF PASS); a clean sign-off of both levels
     - sign-off met
     - \-
     - sign-off +3.6
     - 84 first route, 146 before detailed routing (trials 2 to 116)
     - 0
     - 137,069
   * - r16
     - 26eb0c5
     - csx_top
     - release 1.1 rebuilt byte for byte; ``make release`` (SIGNOFF PASS in all four runs); ten top-flow trials on the overflow (scratch clones)
     - sign-off met; trials -24.1 to 0.0 (flow)
     - \-
     - sign-off +3.6
     - release 1.1: 146 before detailed routing; trials 1 to 6, or edges short of tracks
     - 0
     - 137,069
   * - r17
     - c6686d5
     - csx_part
     - four faults mended (42-op compression); both levels rebuilt; sign-off recording and release runs
     - sign-off +1.4
     - 0.0
     - sign-off +2.6 (FF)
     - 14 first route, 6 before detailed routing
     - 0
     - 19,170
   * - r17
     - c6686d5
     - csx_top
     - new partition views, ECO stage with input-port SLVT swaps; sign-off recording and release runs
     - sign-off 0.0
     - 0.0
     - sign-off +3.95 (FF)
     - 124 first route, 112 before detailed routing
     - 0
     - 129,453

Area is the design area of the placed level (cells and macros; the top counts
the partitions as macros). A WNS of 0.0 means that no endpoint fails.

runs/signoff.csv holds the figures of the recording runs of both levels in r17's ``make release``;
`signoff run signoff/NAME.toml --record` writes it.

Records: r01 first synthesis, r02 first placement, r03 scan and repair, r05 the
top's placed timing (r05 and r06), r07 a clock-tree trial on the partition,
r08 the first routed pass, r09 the whole sign-off of both levels. The pictures
runs/csx_part_final.png and runs/csx_top_final.png show the routed levels of r17 (`make pictures`).

r10 (runs/r10_outline_closure.rst) covers the 64% outline, the top floorplan and clock
trunk trials, the partition's input-port hold, and the final runs at the new outline.

r11 (runs/r11_release.rst) covers the closure of r10's misses by class, the top's clock-tree
trials and the release 1.0 run.

r12 (runs/r12_flat_and_grid.rst) covers flat timing across the hierarchy (the top's register
branches delayed onto the partitions' registers), the top's M9 grid, the SRAM leaves' slew, the
partitions' power in the top's runs, and the final runs.

r13 (runs/r13_ci_and_release.rst) covers the CI run that failed on the top's equivalence search
(now a replayed certificate), the time that CI takes, the command's ir rows tried again, and the
top's release run on r12's layouts.

r14 (runs/r14_top_grid.rst) covers sign-off's IR model read from its own files, the top's grid
drawn for it (estimate, trials, final figures), the clock tree's root placed for the new
placement, and the top's recording run (SIGNOFF PASS).

r15 (runs/r15_release.rst) covers release 1.1: the top's release run on r14's layouts, one whole
sign-off from a clean clone, the hand-off views and their check, and the trials on the top's
overflow at global route.

r16 (runs/r16_overflow.rst) covers release 1.1 rebuilt on an empty build folder, ``make release``
run as one command on it, and the trials
on the top's overflow before detailed routing: lower reserves, and the read-data OR chain kept by
synthesis with its links held at the partitions, with the deeper trees that it got.

r17 (runs/r17_faults_and_skew.rst) covers the four design faults and their tests, the partition
and top closure of the new layout (input-port floors, the ECO stage's SLVT swaps, the deep clock
tree), skew in every mode, the flat timing check moved to sign-off's timer, and release 1.2.
