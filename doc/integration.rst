=============================
Murcia-CSX integration notes
=============================

Murcia-CSX sits beside the coordinated-beamforming precoder. Its channel port
faces the channel estimator on the west edge, its read port the precoder on the
east edge, and its two frame ports the coordination engine on the north edge.
APB, TAP and scan pins are on the south edge. The port and register behaviour
is specified in the Murcia-CSX interface document, and the budgets in the
Murcia-CSX plan.

What the block expects of its neighbours
=========================================

* Channel estimator. ``ch_data`` carries V, the beamforming matrix with
  orthonormal columns (column c = spatial stream c, 1.0 = 1024), not the raw
  channel matrix H. The estimator must take the decomposition of H itself.
  Tones come in increasing order between ch_first and ch_last, and ch_slot is
  valid with ch_first. The inputs are captured with 319 ps of the cycle used
  outside the block.
* Precoder. A request is held until pc_req_ready, and the precoder samples
  pc_rsp_valid and pc_rsp_data at the sixth rising edge after acceptance, with
  no way to hold a response off. It must accept pc_req_ready low for single
  cycles, at most once in any P cycles (24 at L = 3). The precoder learns each
  station's base from the directory over APB, and reads tone g of a station at
  index base + g. A rebuilt matrix equals the peer's V up to the per-column
  phase that compression removes, so its last row is real and non-negative.
  The port budget leaves 461 ps of the cycle to the precoder's side.
* Coordination engine. Both frame ports are AXI4-Stream with 128-bit beats and
  355 ps of the cycle outside the block. The engine must accept a frame that was
  cut without tx_tlast by a core reset or a test mode, and should be reset with
  the block or resume the receive port at a frame boundary. A fragment that it
  sends after a reset is taken as a new frame and is dropped by the length or
  CRC check.
* Software. After every core reset, and after BIST or scan, the directory is
  clear and the tone grouping registers are at reset. Software programs CTRL,
  RANGE_k, EXTRA_k and the directory entries before the first sounding. The
  directory window is not ready for the first 64 cycles after the reset ends.

Resets
======

* rst_core_n is low for at least 4 clk_core cycles with clk_core running. The
  logic leaves reset about 68 cycles (48 ns) after the release, and the
  directory is usable 64 cycles later.
* rst_apb_n is low for at least 4 clk_apb cycles with clk_apb running.
* rst_tck_n is low for at least one clk_tck period, or for any width above 1 ns
  with TCK stopped. TMS should be high at its release.

The three resets may be applied together or alone and released in any order.
At power-up all three should be asserted together, so that the test modes are
off before the core leaves reset.

Test
====

Test modes are entered only through the TAP. Instruction TESTCTRL (0010) with
data 01 sets scan mode and 10 sets memory BIST. The mode reaches the core within
three clk_core cycles.

* Scan. Set test_mode first, then switch clk_core to 10 ns, drive scan_en and
  scan_in and observe scan_out. The APB flops move onto clk_core while test_mode is 1,
  and clk_tck keeps running the TAP. scan_in and scan_out bits [15:0] are the
  top's 16 chains and bits [16 + 24p + 23 : 16 + 24p] are partition p's 24
  chains, balanced within 2% at each level. Capture cycles are timed at 10 ns.
  After a scan test apply a core reset before functional traffic.
* Memory BIST. Set bist_mode with clk_core at 709 ps. March C- runs on all 29
  SRAMs at once and takes about 2,600 cycles (under 2 us). Poll BISTSTAT (0011)
  until bit 0 (done) is set, then read fail[28:0] from bits [29:1]. Bit 6p + k is
  SRAM k of partition p, 24 and 25 the transmit buffer, 26 and 27 the receive
  buffer, 28 the directory. Clearing bist_mode returns the block to functional
  mode with the store contents undefined.
* jtag_tdo changes on the falling edge of clk_tck and is 0 outside the shift
  states. The block has no tristate output, so the chip's pad provides the
  enable if the board needs one.

Hand-off views
==============

``make handoff`` builds the views below from the routed databases of both
levels into the build directory. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the merged layout of csx_top with the four partitions and the SRAMs
   * - LEF
     - the abstract of csx_top and of csx_part, with pins and blockages
   * - Liberty
     - timing models of csx_top and csx_part at the signed-off corners
   * - netlist
     - the final Verilog netlists with scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout of each level
   * - SDC
     - the constraints of each level in the modes func, shift and bist

The SRAM timing rests on the kit's typical-only fakeram_256x128 view, so the
timing figures of the hand-off are estimates at the SRAM pins.
