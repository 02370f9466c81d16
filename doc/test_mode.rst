=======================
Murcia-CSX test modes
=======================

Murcia-CSX has two test modes, scan and memory BIST, and the IEEE 1149.1 TAP is
the only way into either. The TAP's test control register drives test_mode and
bist_mode, which reach the core through two-flop synchronizers
(u_sync_test_mode, u_sync_bist_mode). The TAP, these synchronizers and every
other synchronizer stay out of the scan chains, so shifting can never change
the mode. Everything below is read from the RTL (rtl/top/csx_tap.sv,
csx_top_bist.sv, csx_reset.sv, csx_top.sv, rtl/common/csx_march.sv) and the
stitching script, except the chain lengths, which are read from the stitching
reports of the layouts, and the figures that name run r17, the release 1.2 run,
whose layout they depend on.

TAP and test control
====================

The instruction register has 4 bits, captures 0101 and resets to IDCODE, both
at rst_tck_n and in Test-Logic-Reset. Data registers shift LSB first.
jtag_tdo changes on the falling edge of clk_tck and is 0 outside Shift-IR and
Shift-DR. The instruction and the test control register are updated on the
falling edge of clk_tck in Update-IR and Update-DR.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x1C5A0001
   * - 0010
     - TESTCTRL
     - 2
     - test control. Capture loads the current value, Update-DR sets it.
   * - 0011
     - BISTSTAT
     - 30
     - BIST status, capture only
   * - 1111, all others
     - BYPASS
     - 1
     - captures 0

.. list-table:: TESTCTRL
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - Name
     - Effect
   * - 0
     - test_mode
     - scan mode: clock gates open, APB flops on clk_core, functional ports
       blocked, SRAMs held
   * - 1
     - bist_mode
     - memory BIST: functional logic held in reset, BIST engines started

TESTCTRL returns to 00 at rst_tck_n and in Test-Logic-Reset, so five TCK cycles
with TMS high also end either mode. The value 11 is not a supported mode.
Because the SRAM wrappers hold every SRAM while test_mode is 1, BIST run under
11 sets every fail bit. A new value reaches the core within three clk_core
cycles of the falling TCK edge that updates it.

Scan
====

Chains
------

Every flop but the TAP's 47 and the 16 synchronizer flops at the top is a scan
flop (SDFHx1 to x3 of the kit's RVT and SLVT sets). The kit's scan flop drives
QN only, so the data inverts at every flop, and a chain inverts as a whole when
its length is odd. Chains are stitched by placement after the first global
placement. A chain ends in a lockup latch (DLLx1, transparent while its clock is
low), so scan_out changes after the falling edge of clk_core.

.. list-table:: Chains
   :header-rows: 1
   :widths: 18 20 16 46

   * - Level
     - Port bits
     - Length
     - Lockup latches
   * - csx_top
     - scan_in[k], scan_out[k], k = 0 to 15
     - 698 (k = 0, 1, 2, 4, 6, 8, 9, 10, 12, 14), 697 (the other 6)
     - one at each scan_out pin, and two more around the flops on the APB
       clock in each of chains 2 (33 flops) and 3 (41 flops), 20 in all
   * - csx_part p (0 to 3)
     - bit 16 + 24p + k, k = 0 to 23
     - 622, or 621 where k is 11, 17 or 23
     - u_scan_lockup[k] of the RTL at the end of each chain

The top has 11,162 scan flops and each partition 14,925. The chains of one
level are within 0.16% of each other, and all 112 lie between 621 and 698
flops. Every chain of odd length returns its scan_in data inverted (the top's
697-flop chains and the partitions' 621-flop chains), and every chain of even
length returns it as sent. These lengths and the inversions change whenever the
layout is stitched again, so the pattern generator must take them from the
stitching reports of the final run (build/csx_top/scan_chains.rpt and
build/csx_part/scan_chains.rpt).

Shift and capture
-----------------

Shift runs on clk_core at 100 MHz (10 ns) through the functional clock tree.
There is no separate test clock. While test_mode is 1 the clock multiplexer
u_apb_clkmux puts the APB flops on clk_core, every clock gate passes the clock,
and the TAP keeps running on clk_tck. clk_apb has no effect in scan mode.

* scan_en has its own buffer tree at both levels. In the shift constraints,
  scan_en and scan_in change 0 to 4 ns after a rising edge of clk_core, and
  scan_out is valid 4 ns before the next one (40% of the period outside).
  Because the end latches open on the falling edge, scan_out holds its bit from
  the middle of one cycle to the middle of the next, so the tester strobes it
  just before the rising edge.
* scan_en must be 0 in functional and BIST operation. Those modes are timed
  with scan_en at 0.
* Capture is one or more clk_core pulses at 10 ns with scan_en at 0. The
  functional logic is not held in reset in scan mode, so a capture cycle takes
  the real D paths. The shift constraints leave scan_en free, so they time the
  capture paths at 100 MHz as well as the shift paths. Capture is not at speed.
* During capture the SRAMs are held (ce and we off in the wrappers), so their
  outputs keep the last word read before scan mode and must be treated as
  unknown by the pattern generator. So must the APB handshake and BIST done
  synchronizers, which are not scanned.

Shift timing at r17: the sign-off of each level in mode shift meets setup at
every corner, and hold at FF by +3.95 ps at the top (scan_in[1] into
u_parser.header_first_g[0][4]) and +2.6 ps in the partition (scan_in[0] into
u_bist.last_pipe[0]). The flat timing of both levels in shift gives +276.8 ps
setup at SS and 0.0 ps hold at FF (scan_in[16] into the first flop of a
partition chain, reported met).

A scan test runs as follows:

1. rst_tck_n, rst_core_n and rst_apb_n are high and stay high until the test
   ends. clk_core runs, at 709 ps or 10 ns.
2. TESTCTRL is written with 01. After three clk_core cycles the core is in scan
   mode.
3. clk_core runs at 10 ns from here on. Only that clock is timed while
   test_mode is 1, and any state left by faster cycles in scan mode is replaced
   by the first load.
4. Each pattern: scan_en 1 and 698 shift cycles (the longest chain),
   scan_en 0 and the capture pulses, scan_en 1 again. The unload of one pattern
   is the load of the next.
5. TESTCTRL is written with 00 (or the TAP is taken through Test-Logic-Reset),
   and after three clk_core cycles the core has left scan mode.
6. rst_core_n and rst_apb_n are pulsed before functional traffic, since the
   functional state and the APB side's state are what the last shift left.
   clk_core may return to 709 ps before or during the resets.

Every word of the store holds an undefined value after a scan test, as after
BIST.

Memory BIST
===========

March C-
--------

Each partition has one engine for its six 256x128 SRAMs, and the top has one
for the two transmit buffers, one for the two receive buffers and one for the
64x28 directory. Each engine tests its SRAMs in parallel with all-0 and all-1
words, with the read data folded into registers right after the SRAM output and
compared one cycle later. A fail flag per SRAM is set at the first mismatch and
stays set.

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 10 20 20 50

   * - Element
     - Order
     - Operations
     - Cycles (256 words / 64 words)
   * - 0
     - either
     - w0
     - 256 / 64
   * - 1
     - up
     - r0, w1
     - 512 / 128
   * - 2
     - up
     - r1, w0
     - 512 / 128
   * - 3
     - down
     - r0, w1
     - 512 / 128
   * - 4
     - down
     - r1, w0
     - 512 / 128
   * - 5
     - either
     - r0
     - 256 / 64

One operation takes one clk_core cycle, so a 256x128 SRAM takes 2,560 cycles
(1.815 us at 1.41 GHz) and the 64x28 directory 640 cycles (0.454 us). The start
pulse follows the synchronizer by one cycle and reaches the engines through two
or three registers, and the compare pipeline ends four cycles after the last
read. done is therefore set 2,570 clk_core cycles (1.82 us) after the first
synchronizer stage samples bist_mode. The directory's engine finishes about
1,900 cycles before the others, and done waits for all of them. done then
passes a two-flop synchronizer on clk_tck.

Status
------

.. list-table:: BISTSTAT
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Content
   * - 0
     - done, set when every engine has finished
   * - 1 + i
     - fail[i], i = 0 to 28, read as 0 until done is set

.. list-table:: Fail index
   :header-rows: 1
   :widths: 20 80

   * - i
     - SRAM
   * - 6p + k
     - partition p, SRAM k = 3 bank + n (u_part<p>.u_store.u_bank<bank>_sram<n>)
   * - 24, 25
     - transmit buffer SRAMs 0 and 1
   * - 26, 27
     - receive buffer SRAMs 0 and 1
   * - 28
     - directory

The first bit out of a BISTSTAT scan is done, followed by fail[0] to fail[28].
The fail bits are stable once done is set, so only done crosses to clk_tck
through a synchronizer, and a capture that sees done also sees valid fail bits.
For example, a stuck bit in partition 2's u_bank1_sram0 reads as fail[15]
(bit 16 of the scan). The result stays in BISTSTAT until the next run or a core
reset.

A BIST run goes as follows:

1. The core is out of reset and clk_core runs at 709 ps.
2. TESTCTRL is written with 10. The functional readies fall as at a core
   reset, and the engines start.
3. BISTSTAT is selected and scanned until bit 0 is 1, then the fail bits are
   read from the same scan.
4. TESTCTRL is written with 00 (or Test-Logic-Reset, or rst_tck_n). The
   functional reset ends without the 64-cycle stretch, the 64-cycle directory
   clear starts, and ch_ready and pc_req_ready return. rx_tready returns when
   the clear has ended.

Every SRAM's contents are undefined after BIST, and the directory is cleared.
The registers hold their reset values, so software programs CTRL, RANGE_k,
EXTRA_k and the directory again. A run left before done gives no result, and
BISTSTAT keeps done at 0 until the next run.

Resets around the test modes
============================

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Mode
     - Before and during
     - After
   * - scan
     - rst_tck_n high, and rst_core_n and rst_apb_n held high through shift and
       capture. No reset is needed before, since the first load sets every
       chained flop.
     - rst_core_n (at least 4 clk_core cycles) and rst_apb_n (at least 4
       clk_apb cycles) before functional traffic.
   * - BIST
     - rst_tck_n high and the core out of reset. A core reset during BIST
       clears BISTSTAT and restarts the run when it ends.
     - none. The functional logic was held in reset throughout, and the
       directory clear runs by itself.

At power-up rst_tck_n must be low before rst_core_n or rst_apb_n is released,
so that TESTCTRL is 00 before the core leaves reset.

Ports during the test modes
===========================

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - Shift (test_mode 1, scan_en 1)
     - Capture (test_mode 1, scan_en 0)
     - BIST
   * - ch_ready, rx_tready, pc_req_ready
     - 0
     - 0
     - 0
   * - pc_rsp_valid, tx_tvalid
     - chain data
     - 0 from the first capture edge
     - 0
   * - tx_tlast, pc_rsp_data, tx_tdata
     - chain data
     - held
     - tx_tlast 0, data not defined
   * - apb_pready, apb_pslverr, apb_prdata
     - chain data
     - APB flops on clk_core, no access allowed
     - an access ends with apb_pslverr 1, read data 0
   * - jtag_tdo
     - TAP
     - TAP
     - TAP
   * - scan_out
     - chain outputs
     - chain outputs
     - not defined

The functional valids and the APB outputs leave scan flops, so in shift they
carry chain data. The chip must keep the coordination engine, the precoder and
the APB master from acting on them from test_mode rising until the core reset
that follows the test, and must keep the APB master idle while test_mode is 1,
because the APB flops then run on clk_core. The readies are gated by
test_mode after their flops and stay low. A transmit frame in progress is cut
without tx_tlast when either mode starts.

What was simulated
==================

On the final netlists of r17 (zero-delay cell models, with the SLVT cells as
renamed RVT models, and the SRAM models of tb/models):

* Scan shift (tests/scan, make scan-sim). A pattern was flushed through every
  chain and compared at scan_out at both clock phases: the partition's 24
  chains alone (1,308 cycles, 32,934 samples), and the top's 16 chains with the
  partitions' 96 through it (1,460 cycles, 185,316 samples), entered through
  the TAP with clk_apb stopped. Both gave 0 mismatches. A chain cut at its 301st
  flop failed, and so did the top without test mode.
* reset-xcheck (tests/gate). No control output was unknown after the resets,
  in three reset orders, on RTL and netlist. scan_out is not checked on the
  netlist, where 91 of its 112 bits stay unknown until the chains are loaded.
* read-latency (tests/gate). 1,828 reads, the largest 7 cycles from the first
  cycle of pc_req_valid.
* march-tap (tests/gate). BIST entered through TESTCTRL and BISTSTAT polled
  through the TAP: done, no fail bit, seen at the second poll, 3,667 clk_core
  cycles after the TESTCTRL scan. With one SRAM bit stuck in partition 2's
  u_bank1_sram0, fail[15] alone was set.
* The sign-off's gate-level runs of the top testbench on the synthesized and
  final netlists, four start states each, which include scan mode entered and
  left under traffic with 10 ns capture pulses at scan_en 0, BIST in
  mid-traffic, BIST left early, BIST under 11, and TRST with TCK stopped.

Not simulated:

* A scan pattern loaded, captured and unloaded, on any netlist or the RTL. No
  test patterns and no fault coverage figure exist. The top testbench never
  raises scan_en, and the scan shift simulation never lowers it.
* Shift, capture or BIST with cell or SRAM delays. Their timing rests on the
  static timing of the three modes, and the SRAM timing on the kit's
  typical-only fakeram_256x128 view, so the BIST timing at the SRAM pins is an
  estimate.
* Coupling faults between bits of one word, which all-0 and all-1 words do not
  reach.
