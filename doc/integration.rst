=============================
Murcia-CSX integration notes
=============================

Murcia-CSX sits beside the coordinated-beamforming precoder. Its channel port
faces the channel estimator on the west edge, its read port the precoder on the
east edge, and its two frame ports the coordination engine on the north edge.
APB, TAP and scan pins are on the south edge. The port and register behaviour
is specified in the Murcia-CSX interface document, the budgets are derived in
the Murcia-CSX plan, and the test modes are described in the test-mode note
(doc/test_mode.rst).

Figures marked r17 come from the layouts built at commit c6686d5: the recording
sign-off run of each level, with the sign-off configuration of commit 3c534a3,
and the project's own IR, flat timing and skew checks on those layouts (run
record "r17: four design faults mended, skew in every mode, and the new
layout", runs/r17_faults_and_skew.rst). A figure that r17 did not measure again
keeps its old run name, and the text says so. Figures marked r11 come from the
release 1.0 run and the project's own checks on the layouts built at commit
428da06 (run record "r11: closure by class, and the release 1.0 run", section
"Release run"). The figures change with the layout. Power, IR drop and timing
at the SRAM pins rest on the kit's typical-only fakeram_256x128 view and are
estimates.

Clocks
======

The three clocks are asynchronous to one another and each has its own port.
clk_core runs at 709 ps in functional operation and BIST, and at 10 ns for scan
shift and capture. The block has no clock multiplexer on clk_core, so the chip
switches the frequency and must do so without a glitch. clk_apb is not used in
scan mode, where the APB flops run on clk_core.

.. list-table:: Mean clock arrival at the top's registers after the port (r17, top sign-off)
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Clock
     - Period
     - SS
     - TT
     - FF
   * - clk_core
     - 709 ps, 10 ns in scan
     - 530.6 ps
     - 421.4 ps
     - 363.2 ps
   * - clk_apb
     - 10 ns
     - 129.2 ps
     - 100.3 ps
     - 84.6 ps
   * - clk_tck
     - 20 ns
     - 104.5 ps
     - 82.0 ps
     - 70.1 ps

Across the hierarchy, the 70,825 clk_core sinks of both levels are reached
456.8 to 542.2 ps after the port at SS (mean 498.5 ps) and 307.8 to 367.5 ps at
FF (mean 338.0 ps), with 85.5 ps of skew at SS and 59.7 ps at FF (r17, flat
timing in func and bist; in shift the 80 APB flops join them at 446.7 to
448.4 ps at SS, which makes 95.6 ps). The top's tree aims at 72 ps of clock
slew at SS, and its register branches wait one buffer for the partitions'
registers. The worst clock slew at TT is 52.5 ps at the top and
46.0 ps in the partition (r17, sign-off).

The partition's Liberty views (csx_part_SS.lib, csx_part_TT.lib,
csx_part_FF.lib) give its own insertion from its clk_core pin as a minimum and
a maximum clock tree path. The figures below are for a rising edge at 0 ps
input transition, and they grow by 6 ps (FF) to 9 ps (SS) at 40 ps. The last
row gives the mean clock arrival at the partition's 14,955 registers, which the
flow writes beside each view. The views also give a minimum period of 702.6 ps
at SS. The layout build of r17 wrote no Liberty view of csx_top, so the top's
figures above are sign-off's.

.. list-table:: Partition insertion at its clk_core pin (r17 views)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - SS
     - TT
     - FF
   * - minimum path
     - 180.1 ps
     - 142.5 ps
     - 122.6 ps
   * - maximum path
     - 219.4 ps
     - 173.5 ps
     - 150.3 ps
   * - mean register arrival
     - 210.5 ps
     - 166.2 ps
     - 143.7 ps

Port budgets
============

Each port's budget counts from the mean clock arrival at that interface's port
registers, not from the clock pin, so clock insertion cancels. The outside
figures therefore hold only if the chip clocks its registers at the other end
of a port at that same mean arrival (about 531 ps after the clk_core pin at SS
at r17). Any difference moves time between the setup and the hold side of that
port. Every minimum delay is 0, and each input is taken as driven by a BUFx2
cell and each output as loaded with 4 fF.

.. list-table:: Port budgets and r17 slack (top sign-off, func)
   :header-rows: 1
   :widths: 20 16 14 25 25

   * - Ports
     - Outside
     - Inside
     - Worst setup at SS
     - Worst hold at FF
   * - ``pc_`` inputs
     - 461 ps (65%)
     - 248 ps
     - +10.2 ps (pc_req_index)
     - +10.9 ps
   * - ``pc_`` outputs
     - 461 ps (65%)
     - 248 ps
     - +68.9 ps
     - +35.6 ps
   * - ``ch_`` inputs
     - 319 ps
     - 390 ps
     - +23.3 ps
     - +20.2 ps
   * - ch_ready
     - 319 ps
     - 390 ps
     - +87.9 ps
     - +134.7 ps
   * - tx_tready, ``rx_`` inputs
     - 355 ps
     - 354 ps
     - +7.5 ps (tx_tready)
     - +15.6 ps
   * - ``tx_`` outputs, rx_tready
     - 355 ps
     - 354 ps
     - +85.4 ps
     - +45.3 ps
   * - ``apb_``
     - 4 ns of 10 ns
     - 6 ns
     - +5,644.5 ps
     - +15.8 ps
   * - jtag_tms, jtag_tdi
     - 8 ns of 20 ns
     - 12 ns
     - +11,673.5 ps
     - +19.5 ps
   * - jtag_tdo
     - 8 ns of 20 ns
     - 2 ns
     - +1,785.9 ps
     - +10,073.9 ps

The precoder sits across the die, so the read port keeps only 248 ps (35% of
the period) inside the block at each end, and the chip's wires and the
precoder's own registers get the other 461 ps. jtag_tdo is launched on the
falling edge of clk_tck, 10 ns before the edge that samples it. In scan shift
every port is timed on the 10 ns core clock with 4 ns outside.

At r17 the top's sign-off meets every port budget in every mode and corner,
and so does the project's flat timing across both levels, which counts the
budgets from the mean of all clk_core sinks (498.5 ps at SS).

What the block expects of its neighbours
========================================

* Channel estimator. ``ch_data`` carries V, the beamforming matrix with
  orthonormal columns, not the raw channel matrix H. The estimator must take
  the decomposition of H itself. Tones come in increasing order between
  ch_first and ch_last, ch_tone is the signed 12-bit tone index, and ch_slot is
  valid with ch_first. The format of V is given below.
* Precoder. A request is held until pc_req_ready, and the precoder samples
  pc_rsp_valid and pc_rsp_data at the sixth rising edge after acceptance, with
  no way to hold a response off. It must accept pc_req_ready low for single
  cycles, at most once in any P cycles (24 at L = 3). The precoder learns each
  station's base from the directory over APB, and reads tone g of a station at
  index base + g. A rebuilt matrix equals the peer's V up to the per-column
  phase that compression removes, so its last row is real and non-negative.
* Coordination engine. Both frame ports are AXI4-Stream with 128-bit beats. The
  engine must accept a frame that was cut without tx_tlast by a core reset or a
  test mode, and should be reset with the block or resume the receive port at a
  frame boundary. A fragment that it sends after a reset is taken as a new frame
  and is dropped by the length or CRC check.
* Software. After every core reset, and after BIST or scan, the directory is
  clear and the tone grouping registers are at reset. Software programs CTRL,
  RANGE_k, EXTRA_k and the directory entries before the first sounding. The
  directory window is not ready for the first 64 cycles after the reset ends.
  A store word never written since power-up, and every store word after BIST
  or a scan test, holds an undefined value.

Matrix format
-------------

One transfer on the channel port carries one tone's V in a 384-bit word, and
pc_rsp_data returns rebuilt matrices in the same format.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ch_data
     - Content
   * - [24e + 11 : 24e]
     - real part of element (r, c), e = 4r + c, r and c from 0 to 3
   * - [24e + 23 : 24e + 12]
     - imaginary part of element (r, c)

Each part is 12-bit two's complement with 1.0 = 1024. Column c is spatial
stream c. Because the columns are orthonormal, no part exceeds 1.0 in
magnitude, and the datapath's word lengths are sized on that bound. A matrix
whose columns are not orthonormal to within the 12-bit rounding gives angles
without meaning.

Resets
======

* rst_core_n is low for at least 4 clk_core cycles with clk_core running. The
  logic leaves reset about 70 cycles (50 ns) after the release, when ch_ready
  and pc_req_ready rise. rx_tready and the directory window wait for the
  64-cycle directory clear that follows.
* rst_apb_n is low for at least 4 clk_apb cycles with clk_apb running.
* rst_tck_n is low for at least one clk_tck period, or for any width above 1 ns
  with TCK stopped. TMS should be high at its release.

The three resets may be applied together or alone and released in any order.
At power-up rst_tck_n must be low before rst_core_n or rst_apb_n is released,
so that the test modes are off before the core leaves reset. No port accepts a
transfer while the logic behind it is in reset, and a transfer in the first
cycle after a ready rises is accepted normally.

Crossings
=========

Every crossing inside the block passes a synchronizer of its destination
domain (csx_sync, two flops) or is read behind one. The chip must guarantee
the conditions in the last column.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Crossing
     - In the block
     - The chip guarantees
   * - rst_core_n, rst_apb_n
     - asserted asynchronously, synchronized in their own domain for assertion
       and release (three flops), core reset stretched by 64 cycles
     - the minimum lengths above, with the clock of each domain running
   * - rst_tck_n
     - clears the TAP controller, instruction and test control registers
       asynchronously, as IEEE 1149.1 requires
     - TCK stopped or slow while rst_tck_n is released, and TMS high from
       before the release to the first rising TCK edge after it, so that the
       TAP stays in Test-Logic-Reset
   * - test_mode, bist_mode into clk_core
     - set on a falling edge of clk_tck, synchronized on clk_core, in the core
       within three clk_core cycles
     - clk_core running whenever TESTCTRL changes, and three clk_core cycles
       before scan_en or the clk_core frequency changes
   * - BIST done into clk_tck
     - done synchronized on clk_tck, fail bits held and read behind it
     - BISTSTAT polled until done, fail bits taken from the same scan
   * - APB into clk_core and back
     - four-phase handshake, synchronizers in both directions
     - clk_apb and clk_core both running during an access, at any ratio
   * - clk_apb and clk_core at the APB flops
     - static clock multiplexer selected by test_mode
     - the APB master idle while test_mode is 1, and rst_apb_n after a scan
       test
   * - scan_en, scan_in, scan_out
     - timed on clk_core at 10 ns in scan mode
     - scan_en at 0 whenever test_mode is 0

Power and IR drop
=================

The workload is the testbench's sustained run (test=workload, 8,676.3 ns of
compression and reconstruction at full rate with a precoder read every cycle),
in func mode at SS. The figures are estimates, because the SRAMs' power is what
their typical-only views and the limits' 4 mW for each 256x128 and 1 mW for the
64x28 give. At r17 the partition's row comes from the partition bench's own
workload window (3,817 ns), and the whole block's from the top's analysis over
the top's workload.

.. list-table:: Power (r17 sign-off)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Workload
     - 1.25 times
     - Current at 0.63 V
   * - csx_part, each copy (partition bench)
     - 88.68 mW
     - 110.8 mW
     - 140.8 mA
   * - csx_top's own cells and five SRAMs (the whole block less four
       partitions)
     - 62.8 mW
     - 78.5 mW
     - 99.7 mA
   * - whole block (top bench)
     - 417.5 mW
     - 521.9 mW
     - 662.7 mA (828.4 mA at 1.25 times)

The block's limit is 3% static drop per rail at 1.25 times the workload power,
which is 2.4% at the workload power because static drop is linear in current.
The levels' drops add, so the limit is shared out between them in full.

.. list-table:: IR drop at the workload power
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Share
     - r17, worst rail
   * - csx_top, bumps to the partitions' M6 pins
     - 1.9% (12.0 mV)
     - Sign-off: 1.60% VDD (10.08 mV) and 1.52% VSS (9.60 mV), both at
       u_part1. Sign-off feeds each partition at the midpoints of its M6 pins,
       so this counts the pin metal from each midpoint to the top's via. The
       project's check at the vias, which leaves that metal out: 1.393% VDD
       and 1.523% VSS. Away from the partitions: 7.73 mV VDD (a clock buffer),
       7.92 mV VSS (the directory SRAM).
   * - csx_part, its pins to the cells
     - 0.5% (3.2 mV)
     - 0.35% VSS (2.21 mV), 0.33% VDD (2.05 mV)
   * - sum
     - 2.4% (3.0% at 1.25 times)
     - 1.95% with sign-off's top figure, 2.44% at 1.25 times, within the limit

Each partition takes its supply from the top's M7 straps, which cross all of
its M6 supply pins. The top's straps are placed for sign-off's model, which
feeds a partition at its pins' midline: a VSS strap on each partition's midline
with a VDD strap 0.16 um to each side. A partition used in another top needs
vias at its pins' midline as well to keep within the top's share as sign-off
reads it.

Sign-off takes ideal supplies at the bump feed points, so the drop ahead of the
bumps (package, bumps and the chip's own distribution) is not in these figures.
None of the block's 3% is left for it, and the chip must budget that drop on
top of the block's, within its own supply tolerance.

Supply bumps
============

VDD and VSS come in from bumps on one 50 um grid over the whole outline,
alternating between the rails like a checkerboard. The die is
625.97 x 312.12 um and holds 13 x 6 sites, 39 for each rail. A pad is 20 um
wide and lies wholly inside the die. Site (c, r) has its centre at
x = 12.984 + 50c um and y = 31.06 + 50r um from the die's lower left corner,
with c = 0 to 12 and r = 0 to 5. It is VDD where c + r is even, so the site in
the lower left corner is VDD, and VSS where c + r is odd.

Each bump feeds the M9 straps of its rail (2 um wide at a 6.104 um pitch, a
VDD strap over each partition's pin midline) that lie under its pad. Sign-off
models it as source points 2 um apart along each such strap, 1,110 points for
VDD and 1,170 for VSS at r17. The points stand in signoff/csx_top.bumps.toml,
which ``make bumps`` writes from the top's final DEF (flow/csx_top/bumps.py),
so the sites follow the outline and the grid of the final run.

Test
====

Test modes are entered only through the TAP, and the test-mode note gives the
instructions, chains, run times and sequences. What the chip must provide:

* Scan. clk_core at 10 ns on the clk_core pin while test_mode is 1, the tester
  on scan_en, scan_in[111:0] and scan_out[111:0], and rst_core_n, rst_apb_n and
  rst_tck_n held high through the test. The functional valids, the data outputs
  and the APB outputs carry chain data during shift. After test_mode falls the
  block goes on from the scan state, and it can, for example, finish a cut
  transmit frame with tx_tlast. The neighbours must therefore ignore every
  functional output from test_mode rising until the core reset that follows
  the test. rst_core_n and rst_apb_n follow every scan test.
* Memory BIST. clk_core at 709 ps and the core out of reset. The run takes
  about 2,570 clk_core cycles (1.82 us), and the functional ports are idle
  until bist_mode is cleared. No reset is needed afterwards.
* jtag_tdo changes on the falling edge of clk_tck and is 0 outside the shift
  states. The block has no tristate output, so the chip's pad provides the
  enable if the board needs one.

Hand-off views
==============

``make handoff HANDOFF_RUN=rNN`` builds the views of both levels from the final
layouts in build/ and from the sign-off run in build/signoff/, and writes them to
build/handoff/csx_part/ and build/handoff/csx_top/. None of them is kept in the
repository. The layouts are read as they lie and never rebuilt, so the layout
and both sign-off runs come first. Every file below is named after its level
(``csx_top.gds``, ``csx_part_func_SS.sdc`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - LEVEL.gds
     - the merged layout; the top holds the four partitions, checked equal to
       csx_part.gds, and the SRAMs are empty cells that take the memory's own GDS
   * - LEVEL.lef
     - the abstract, every used layer blocked apart from the pins; the
       partition's is the one the top was built against
   * - LEVEL_SS.lib, _TT.lib, _FF.lib
     - timing models in the func mode; the top's is made with the partition's
       model of the same corner
   * - LEVEL.v, LEVEL_pg.v
     - the final netlist without and with supply pins, scan chains stitched
   * - LEVEL_SS.spef, _TT.spef, _FF.spef
     - the parasitics of the final layout
   * - LEVEL_MODE_CORNER.sdc
     - the constraints of mode func, shift or bist at one corner, standing alone
   * - LEVEL_pins.csv
     - every pin with its order, side, layer, position and interface;
       csx_top_partition_pins.csv gives the same for each partition copy as
       placed in the top
   * - LEVEL_scan.csv, LEVEL_scan_order.txt
     - each chain with its scan_in and scan_out bits, length, shift clock,
       inversions, lockup latches and first and last flop, and every element
       in shift order
   * - manifest
     - each view with its checksum, the commit and state of the tree that made
       it, the run, and its sources marked where sign-off recorded them

Timing
------

A level is timed with its netlist, the SPEF and the SDC of one mode and corner,
and the Liberty of that corner (the kit's cells and SRAMs, and at the top the
partition's csx_part_CORNER.lib). In OpenSTA::

  read_liberty ...                        ;# the corner's libraries
  read_verilog csx_part.v
  link_design csx_part
  read_sdc csx_part_func_SS.sdc
  read_spef csx_part_SS.spef
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

Port budgets count from the mean clock arrival at each interface's registers.
The SDC writes them against the register that sign-off found nearest that
mean, as ``-reference_pin``, and that register differs between corners, so each
corner has an SDC of its own. The files keep the driving cell, propagate every
clock and ask for on-chip variation, as sign-off does. They are written by
handoff/sdc.py from the committed constraints, which must be the files that the
sign-off run read.

The kit has one set of extraction rules, so the three SPEF files of a level are
one extraction, with the cut resistances of the kit's RC settings. The Liberty
models come from the final stage's own SPEF and the func constraints without
the driving cell, as the flow's partition views do, which leaves the BIST and
scan_en paths out. The top's model leaves out exceptions with -through or -to,
so it may be tighter than the netlist.

Latches borrow, so the top's worst setup slack at FF reads 0.0 ps in func and
bist: the last flop of some chains reaches its end latch after the falling edge.

Check
-----

``make handoff-check`` times func, shift and bist at SS and FF in a plain
OpenSTA session for each level, mode and corner, on the hand-off files above,
and compares the worst setup and hold slack with the sign-off figures in
build/signoff/LEVEL/report.json. Each must agree within 1 ps, and a missing
session, figure or report fails. An SDC that reads with a warning fails too.
``make handoff-check-fault`` moves the budget on the port of the partition's
worst func path at SS by 10 ps and must see the check fail. Run on the views
of r17, the check found all 24 figures equal to sign-off's (0.000 ps apart;
worst top setup 0.000 ps and hold +3.953 ps in shift at FF), and the fault case
failed by the 10 ps moved.

The SRAM timing rests on the kit's typical-only fakeram_256x128 view, so the
timing figures of the hand-off are estimates at the SRAM pins.
