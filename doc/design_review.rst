=========================
Murcia-CSX design review
=========================

The plan was reviewed before design work by people who had no part in it,
working from the requirements and the plan alone. They worked concrete cases
through it (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own hazards),
recomputed its budgets, and reported only faults they could show with a failing
case. DR-01 to DR-15 come from that review. A second review of the revised plan
found the six cases DR-16 to DR-21. DR-22 is a fault of the plan's power grid
that the r14 analysis of the top's IR figures showed, with its failing case from
r12's sign-off run. The plan and the interface document carry every fix.

Run names in the last column are the runs of the top-level testbench, and
those marked "partition" are runs of the partition bench, the partition's own
bench in sign-off (plan, "Verification"). The schedule check is the one in the schedule generator. The sign-off checks and the
project's own scripts are named as they appear in the flow.

At r17 (run record "r17: four design faults mended, skew in every mode, and the
new layout") every row's last column that reads a layout has been run on the
routed layouts of both levels built at commit c6686d5: the testbench runs in
sign-off's bench check; the whole sign-off run of each level, in func, shift
and bist at SS, TT and FF (the recording runs and the runs under the release
bars); the project's flat-timing, skew, hold-buffer, SLVT, utilization, channel
and scan-balance scripts; the scan shift simulation, the four-state reset run
and the read-latency and March C- runs on the final netlists; and the global
route of the top, which ended 112 tracks over the adjusted capacity on 111
gcell edges before detailed routing, all cleared by the detailed router (0
markers). The schedule check reads no layout and was not run again. Both levels
passed (SIGNOFF PASS, partition 28 and top 29 checks in the recording runs, 29
and 30 under the release bars). DR-13 (port budgets from the mean clock
arrival) holds in flat timing too: flat timing counts the budgets from the mean
of all 70,825 clk_core sinks (498.5 ps at SS) and meets setup and hold in every
mode at SS and FF (r11 missed setup at SS by 13.6 ps on the ``pc_`` inputs).

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - With one slot table per direction, a compression tone admitted at cycle
       0 and a reconstruction tone admitted at cycle 27 (L = 8) both need
       rotator 4 in cycle 27.
     - serious
     - One table of 72 (rotator, offset) slots shared by both directions, each
       pair unique modulo P.
     - schedule check (both directions, every admission distance), mixed,
       partition workload
   * - DR-02
     - Two micro-rotations per stage put two dependent 18-bit carry chains in
       one cycle, about 870 ps at SS in RVT, and would need SLVT on about 40%
       of a partition's cells.
     - serious
     - One micro-rotation per stage, ROT_LAT = 20, schedule regenerated.
     - timing of the placed partition at SS, SLVT script
   * - DR-03
     - A 996-tone sounding (about 750 beats) overflows a 512-beat frame
       buffer, and both frame ports stall for good. A good-CRC frame whose
       count disagrees with its length loses alignment.
     - serious
     - At most 256 tones a frame with first_g and count in the header, one
       frame per buffer SRAM, mismatched or over-length frames dropped whole
       and counted.
     - frames
   * - DR-04
     - After power-up or BIST a frame for an unconfigured slot writes over
       base 0, and a slot whose base plus tone count passes 2,048 wraps onto
       another station.
     - serious
     - Valid bit, tone limit, hardware clear, frames for invalid slots or past
       the limit or past index 2,048 dropped and counted in RX_DROP_DIR.
     - directory
   * - DR-05
     - With a synchronous TAP reset, a board holding rst_tck_n low with TCK
       stopped leaves test_mode or bist_mode at a random power-up value.
     - serious
     - TAP controller, instruction and test control registers reset
       asynchronously by rst_tck_n, their core copies by the core reset.
     - tckstop, the four-state simulation
   * - DR-06
     - BIST entered in mid-traffic lets the receive port accept a frame whose
       buffer writes BIST discards, and the parser takes the zeroed buffer as a
       checked frame.
     - serious
     - While either test mode is set every functional ready and valid is low.
       BIST holds the functional logic in reset (see DR-16 and DR-21).
     - bistmid
   * - DR-07
     - With bases at 32 times the slot, a joint precoder reading tone g of
       every station hits one bank every cycle, writes starve, and the ready
       drops that free them break the 7-cycle latency.
     - serious
     - Bank from the parity of index bits [10:2], latency counted from the
       first cycle of pc_req_valid, ready drops bounded (final rule in DR-18).
     - hammer, workload (read_latency)
   * - DR-08
     - Clocking the SRAMs 50 ps early gives about 64 ps of skew in a
       partition, and at FF the advance shrinks to about 26 ps, so SRAM input
       hold still fails by 3 to 13 ps.
     - serious
     - SRAM clock pins balanced with their flops, two to three hold buffers on
       each SRAM input.
     - skew script, hold-buffer script, timing (hold at FF)
   * - DR-09
     - Six SRAMs at 4 mW under one row draw about 2.9 W/mm2 at 1.25 times the
       workload, and the top's drop there passes its share with bumps modelled
       as single points.
     - serious
     - Top 1.9% and partition 0.5% at the workload power, bumps as source
       points under their pads, a denser grid over the SRAM row.
     - ir at both levels
   * - DR-10
     - A 10% growth allowance against the kit's 8 to 24% puts the partition at
       65 to 74% utilization, and a 126 um partition leaves under 1 um beside
       the 124.3 um SRAM row.
     - serious
     - Rows sized at 64% for the growth that routed layouts showed (8.1%),
       and the core 2.5 um wider than the SRAM row at each end. The partition
       is 130.41 x 220.86 um and the top 625.97 x 312.12 um.
     - utilization script
   * - DR-11
     - L = 5 or 7 gives 75 or 77 slots per tone instead of 72.
     - minor
     - L is one of 3, 4, 6, 8 and 9.
     - workload and partition workload (slots_per_tone), schedule check
   * - DR-12
     - Keeping multiples of Ng gives 60 tones for a 242-tone 20 MHz channel at
       Ng = 4, where 802.11ax reports 64.
     - minor
     - Programmable tone set (final rule in DR-19).
     - tones
   * - DR-13
     - Clock insertion counted into the ``pc_`` output budget shows a 163 ps
       miss.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers,
       which lie within 35.45 ps (5% of the period) of their mean.
     - clocks, sdc
   * - DR-14
     - Case analysis set on the TAP registers does not pass the mode
       synchronizers, so clk_core reaches the APB flops in func, and a scanned
       synchronizer could switch the APB clock mid-shift.
     - serious
     - Case analysis on the synchronizer outputs, synchronizers and TAP flops
       kept out of the chains.
     - timing in func, scan shift simulation
   * - DR-15
     - ORing the four words at the east end puts 1,152 to 1,536 read wires in
       the south strip, 70 to 94% of its horizontal tracks.
     - minor
     - Each partition ORs its word into one passing bus at its own tap.
     - global-route congestion of the top's south strip
   * - DR-16
     - With the functional logic held in reset in scan mode, a capture cycle
       sees only reset values and the D paths are never tested.
     - serious
     - The functional reset is forced only in bist mode. Capture (test_mode =
       1, scan_en = 0) is timed in the shift-mode constraints at 100 MHz with
       scan_en left free.
     - scan shift simulation, timing in shift, capture
   * - DR-17
     - The compression needs a matrix with orthonormal columns, but the plan
       fed it the channel matrix H, whose angles are meaningless.
     - serious
     - The channel port carries V (scale 1.0 = 1024). The estimator must supply
       it (integration notes).
     - workload, mixed (unitary V from the model)
   * - DR-18
     - A second urgent write to a bank that was still busy lost its request,
       because the urgent signal was a single pulse.
     - serious
     - wr_urgent is a level held until the write is done, writes go only into
       cycles seen free, and pc_req_ready drops at most once every P cycles,
       never twice in a row.
     - hammer, partition deep and hammer (wr_urgent in every cycle)
   * - DR-19
     - One start tone cannot produce the 802.11 Ng = 16 tone set, whose
       grouping restarts on the other side of DC.
     - serious
     - Eight ranges (first, last), each restarting the Ng count, and eight
       extra tones.
     - tones (Ng = 4 and 16)
   * - DR-20
     - An asynchronously asserted reset reached synchronous-reset flops
       unsynchronized, and a port could accept a transfer in the cycle its
       logic entered reset.
     - serious
     - Core and APB resets synchronized for assertion and release, readies
       lowered one cycle before the logic behind them. The TAP keeps its
       asynchronous reset.
     - resets
   * - DR-21
     - Leaving a test mode without a core reset exposed a directory that had
       not been cleared.
     - serious
     - The 64-cycle directory clear starts whenever the functional reset ends
       and whenever test_mode falls. The parser and the directory window are
       not ready during it.
     - capture, resets, directory
   * - DR-22
     - The plan took sign-off's IR analysis to draw each partition's current at
       one node and kept the top's grid unchanged. The analysis feeds each
       partition at the midpoint of every M6 pin, so the whole current enters
       the top's grid along each partition's pin midline, 2.05 um (VSS) and
       0.96 um (VDD) of 0.288 um pin metal from the nearest M7 via: 2.77% and
       2.30% against the top's 1.9% (r12).
     - serious
     - A VSS strap on each midline with a VDD strap beside it, M8 at the pins'
       5.4 um pitch and M9 at 23 pitches to the partition pitch, one grid for
       each partition (plan, "Power grid"); the clock tree's root placed above
       the clock port for the placement that the new grid gives.
     - r17 sign-off (recording run and release run) ir and slack, check-ir,
       check-ir-pins
