=====================
Murcia-CSX interface
=====================

This document specifies what is seen at the ports and registers of ``csx_top``
and at the ports of the hardened partition ``csx_part``. The algorithm, the
schedule and the budgets are in the Murcia-CSX plan.

A valid/ready port transfers one item at a rising clock edge at which valid and
ready are both high. The block's inputs expect the usual rule that a sender holds
valid and its data until the transfer. Every ready may be low for flow control
at any time, except where a bound is given below (pc_req_ready). All ports of
the core domain are registered at the pin.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 709 ps (10 ns in scan shift)
   * - clk_apb
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous
   * - clk_tck
     - in
     - 1
     -
     - TAP clock, 20 ns, asynchronous
   * - rst_core_n
     - in
     - 1
     - core
     - core reset, active low, synchronized inside
   * - rst_apb_n
     - in
     - 1
     - apb
     - APB reset, active low, synchronized inside
   * - rst_tck_n
     - in
     - 1
     - tck
     - TRST, active low, asynchronous
   * - ch_valid
     - in
     - 1
     - core
     - a channel matrix is presented
   * - ch_ready
     - out
     - 1
     - core
     - the input stage accepts it
   * - ch_data
     - in
     - 384
     - core
     - the beamforming matrix V of the tone (matrix word)
   * - ch_tone
     - in
     - 12
     - core
     - signed tone index of this matrix
   * - ch_first
     - in
     - 1
     - core
     - first tone of a sounding
   * - ch_last
     - in
     - 1
     - core
     - last tone of a sounding
   * - ch_slot
     - in
     - 6
     - core
     - station slot of the sounding, sampled with ch_first
   * - pc_req_valid
     - in
     - 1
     - core
     - precoder read request
   * - pc_req_ready
     - out
     - 1
     - core
     - request accepted
   * - pc_req_index
     - in
     - 11
     - core
     - matrix index
   * - pc_rsp_valid
     - out
     - 1
     - core
     - response, one cycle per accepted request
   * - pc_rsp_data
     - out
     - 384
     - core
     - the stored matrix word
   * - tx_tvalid, tx_tlast
     - out
     - 1
     - core
     - AXI4-Stream, compressed frames out
   * - tx_tdata
     - out
     - 128
     - core
     - frame beat
   * - tx_tready
     - in
     - 1
     - core
     -
   * - rx_tvalid, rx_tlast
     - in
     - 1
     - core
     - AXI4-Stream, peer frames in
   * - rx_tdata
     - in
     - 128
     - core
     - frame beat
   * - rx_tready
     - out
     - 1
     - core
     -
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - apb
     - APB3
   * - apb_paddr
     - in
     - 12
     - apb
     - byte offset
   * - apb_pwdata
     - in
     - 32
     - apb
     -
   * - apb_prdata
     - out
     - 32
     - apb
     -
   * - apb_pready, apb_pslverr
     - out
     - 1
     - apb
     -
   * - jtag_tms, jtag_tdi
     - in
     - 1
     - tck
     - sampled on the rising edge of clk_tck
   * - jtag_tdo
     - out
     - 1
     - tck
     - changes on the falling edge of clk_tck
   * - scan_en
     - in
     - 1
     -
     - scan enable
   * - scan_in
     - in
     - 112
     -
     - [15:0] top chains, [16 + 24p + 23 : 16 + 24p] partition p
   * - scan_out
     - out
     - 112
     -
     - same numbering, defined only in shift and untimed in the other modes

Formats
=======

Matrix word
-----------

A 384-bit matrix word holds the 4x4 complex matrix element by element. Element
(r, c), with row r and column c from 0 to 3, has index e = 4r + c. Its real part
is bits [24e + 11 : 24e] and its imaginary part bits [24e + 23 : 24e + 12], both
12-bit two's complement with value = code / 1024 (1.0 = 1024).

ch_data carries V, the 4x4 beamforming matrix with orthonormal columns, not the
raw channel matrix H. Column c is spatial stream c. pc_rsp_data carries rebuilt
matrices in the same format.

Angle word
----------

A compressed tone is a 96-bit angle word, LSB first in the 802.11 order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Angle
     - Bits
     - Angle
   * - [8:0]
     - phi11
     - [56:48]
     - phi22
   * - [17:9]
     - phi21
     - [65:57]
     - phi32
   * - [26:18]
     - phi31
     - [72:66]
     - psi32
   * - [33:27]
     - psi21
     - [79:73]
     - psi42
   * - [40:34]
     - psi31
     - [88:80]
     - phi33
   * - [47:41]
     - psi41
     - [95:89]
     - psi43

A phi code k (9 bits) stands for (k + 1/2) pi/256 and a psi code k (7 bits) for
(k + 1/2) pi/256, the 802.11 codebook with 9-bit phi and 7-bit psi. The
quantizer and dequantizer are defined in the plan, section Algorithm.

Channel input and tone grouping
===============================

A sounding is the sequence of transfers from one with ch_first to one with
ch_last (both on one transfer for a one-tone sounding). Tones arrive in
increasing order within a sounding, and ch_slot is taken from the ch_first
transfer.

The grouping registers are eight ranges (first, last, enable), eight extra tones
(tone, enable) and Ng, which is 4 or 16 (CTRL.NG16). A tone t is kept if some
enabled range k has first_k <= t <= last_k and (t - first_k) mod Ng = 0, or if t
equals an enabled extra tone. Tone indices and range bounds are signed. Each
range restarts the Ng count at its own first tone, so the halves of a band on
either side of DC, and the edge tones, can be programmed as the 802.11 grouped
tone set requires. A tone that matches several ranges or extra tones is kept
once.

Kept tones are numbered g = 0, 1, 2 and so on from ch_first, and tone g is
compressed by partition g mod 4. Tones not kept are accepted and discarded.
The grouping must be programmed so that a sounding keeps at most 2,048 tones.

When a sounding starts, its slot's directory entry is read once. If the entry is
invalid, the whole sounding is accepted and discarded, no frame is sent, and
TX_DROP_DIR counts one. A sounding with no kept tone sends no frame. A transfer
with ch_first while a sounding is still open ends the open sounding with the
tones kept so far and starts a new one. Transfers that arrive while no sounding
is open, such as the rest of a sounding abandoned by a reset, are accepted and
discarded.

Frames
======

Format
------

Frames on both ports use 128-bit beats.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Beat
     - Content
   * - 0 (header)
     - [5:0] slot, [18:8] first_g (11 bits), [40:32] count (9 bits, 1 to 256),
       all other bits 0
   * - 1 to ceil(3 count / 4)
     - payload. Tone t of the frame (g = first_g + t) occupies payload bits
       [96t + 95 : 96t], and payload beat b carries payload bits
       [128b + 127 : 128b]. Unused bits at the end are 0.
   * - last
     - [31:0] CRC-32, other bits 0

The CRC-32 is zlib's crc32 over the header and payload beats in order, each beat
taken as 16 bytes with byte j = bits [8j + 7 : 8j]. A frame has
2 + ceil(3 count / 4) beats, 194 at most, and tx_tlast or rx_tlast marks its last
beat.

Transmit
--------

A sounding's G kept tones leave as frames of 256 tones with first_g = 0, 256,
512 and so on, and the last frame holds the rest. Frames leave in sounding order
and the frames of two soundings never interleave. The transmit buffer holds two
frames. While tx_tready is low the block holds tx_tvalid and the beat, and when
the buffer is full the backpressure reaches ch_ready, so no tone is lost.
TX_FRAMES counts a frame when its last beat is transferred.

Receive
-------

A frame is taken into one of two receive buffers and checked when its last beat
has arrived. A frame that fails a check is dropped whole, nothing of it reaches
the store, and exactly one counter counts it, the first in this order whose
condition holds:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Condition
   * - RX_DROP_LEN
     - more than 256 beats, or count 0 or above 256, or a number of beats other
       than 2 + ceil(3 count / 4)
   * - RX_DROP_CRC
     - the CRC word differs from the CRC-32 of the header and payload beats
   * - RX_DROP_DIR
     - the slot's directory entry is invalid, or first_g + count exceeds its
       limit, or base + first_g + count exceeds 2048
   * - RX_FRAMES
     - none of the above: the frame is accepted and its tones are written

Beats beyond the buffer are accepted and discarded, so an over-length frame runs
to its rx_tlast before it is dropped. The header bits outside slot, first_g and
count are ignored. The CRC beat's bits above [31:0] are ignored, and unused
payload bits count only through the CRC. Tone t of an accepted frame
(g = first_g + t) is rebuilt by partition g mod 4 and stored at matrix index
base + g. rx_tready is low while both buffers hold frames that wait for the
checks or the parser.

The directory lookup and entry check of the next frame overlap the tones of the
frame ahead, and the parser passes at most one frame every 11 clk_core cycles
to the partitions. Back-to-back frames are therefore rebuilt at one tone per P
cycles in each partition whenever a partition's share of a frame takes 11
cycles or more at that rate. For a first_g that is a multiple of 4 the share is
ceil(count / 4) tones, so this holds for every frame at L = 3, 4 and 6 and for
frames of five tones or more at L = 8 and 9. Shorter frames at L = 8 and 9 take
11 cycles each.

Directory
=========

The directory has one 28-bit entry per station slot (0 to 63).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [27]
     - valid (1 = valid)
   * - [26:16]
     - base, the matrix index of tone g = 0. Bits [17:16] (base[1:0]) are
       forced to 0 on write, so bases are multiples of 4.
   * - [11:0]
     - limit, the number of tones the slot may hold (0 to 2048). A larger
       value acts as 2048.
   * - others
     - 0

The directory clear writes 0 (invalid) to all 64 entries in 64 clk_core cycles.
It starts whenever the functional reset ends and whenever test_mode falls.
During the clear the parser and the APB directory window are not ready.

Matrix store and precoder read
==============================

Store mapping
-------------

The store holds 2,048 matrices, 512 in each partition. Matrix index i (11 bits)
lies in partition i[1:0], at word address a = i[10:2]. Within the partition the
bank is the XOR of the nine bits of a and the row is a[8:1]. SRAM n of the bank
(u_bank0_sram0..2, u_bank1_sram0..2) holds word bits [128n + 127 : 128n]. Because
bases are multiples of 4, tone g of every station lies in partition g mod 4.

A word never written since power-up, and every word after BIST or a scan test,
holds an undefined value.

Read protocol
-------------

The precoder presents pc_req_index with pc_req_valid and holds both until the
request is accepted. A request is accepted at the rising edge n at which
pc_req_valid and pc_req_ready are both high. The response register is loaded at
edge n + 5, so pc_rsp_valid is high for one cycle with pc_rsp_data, and the
precoder samples them at edge n + 6. Responses come in request order, one a
cycle, and cannot be held off.

* Latency: 6 cycles from acceptance, and at most 7 from the first cycle in which
  pc_req_valid is high.
* pc_req_ready does not depend on pc_req_valid. In functional operation it is
  high in every cycle except single cycles taken to free the store for waiting
  writes. Two low cycles are at least P cycles apart (P = 72 / L, 24 at L = 3),
  so pc_req_ready is low for at most one cycle in any P consecutive cycles and
  never two cycles in a row.
* Any index may be read at any time, back to back, including reads that all hit
  one bank of one partition.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests
     - Outcome
   * - one store word
     - a precoder read and the write of a rebuilt word to the same word, in
       the same window of cycles
     - The read returns either the whole old word or the whole new word, never
       a mixture, because the three SRAMs of a word are written in one cycle
       and a read and a write never share an SRAM cycle. The order is free.
   * - one store word
     - two accepted frames writing the same tones
     - The later frame's words remain.
   * - one store bank
     - the precoder reading one bank every cycle while rebuilt words wait for
       it
     - Writes wait. Once the oldest has waited 16 cycles its partition raises
       wr_urgent and holds it until that write is done. The read port then
       drops pc_req_ready for one cycle at most once every P cycles, never two
       cycles in a row, and writes go only into the cycles seen free. No write
       is lost and the read latency is unchanged.
   * - the rotators of a partition
     - a compression tone and a reconstruction tone waiting together
     - One tone is admitted every P cycles. When both directions wait the
       partition alternates between them. Tones of any directions never
       collide.
   * - the directory
     - the hardware clear, the parser, the packer and APB in one cycle
     - One access per cycle, by fixed priority: clear, then parser, then
       packer, then APB. An APB access waits with apb_pready low.
   * - one directory entry
     - an APB write and a lookup for the same slot
     - The parser reads an entry once per frame and the packer once per
       sounding, and each uses that value throughout. Whether the lookup sees
       the old or the new entry is free.
   * - the directory window
     - an APB access during the directory clear
     - apb_pready stays low until the clear has ended, then the access is
       served.
   * - the tone grouping
     - an APB write to CTRL, RANGE_k or EXTRA_k while a sounding is open
     - The write applies from one tone of the sounding on. The tones before
       that point are kept by the old setting and the rest by the new one.
   * - an event counter
     - an APB write and a counted event in the same cycle
     - The counter is cleared and the event is counted, so it reads 1.
   * - the receive port
     - a frame that fails a check
     - The whole frame is dropped and counted once (section Frames).
   * - the transmit side
     - a sounding for an invalid slot
     - The whole sounding is discarded, TX_DROP_DIR counts one.

APB registers
=============

APB3 on clk_apb. Every access crosses to the core over a four-phase handshake
through synchronizers in both directions, so apb_pready stays low for several
clk_apb cycles while the core handles it. The core-side registers are reset by
the functional reset (a core reset or BIST mode).

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4353_5801
   * - 0x004
     - CTRL
     - RW
     - [0] NG16 (0: Ng = 4, 1: Ng = 16), reset 0
   * - 0x008
     - STATUS
     - RO
     - [0] directory clear busy, [1] bist_mode, [2] test_mode
   * - 0x010
     - TX_FRAMES
     - RC
     - frames sent
   * - 0x014
     - RX_FRAMES
     - RC
     - frames accepted into the store
   * - 0x018
     - RX_DROP_CRC
     - RC
     - frames dropped for a bad CRC
   * - 0x01C
     - RX_DROP_LEN
     - RC
     - frames dropped for their length or count
   * - 0x020
     - RX_DROP_DIR
     - RC
     - frames dropped for their directory entry
   * - 0x024
     - TX_DROP_DIR
     - RC
     - soundings dropped for an invalid slot
   * - 0x040 + 4k
     - RANGE_k (k = 0 to 7)
     - RW
     - [11:0] first (signed), [27:16] last (signed), [31] enable, reset 0
   * - 0x060 + 4k
     - EXTRA_k (k = 0 to 7)
     - RW
     - [11:0] tone (signed), [31] enable, reset 0
   * - 0x400 + 4s
     - DIR_s (s = 0 to 63)
     - RW
     - directory entry of slot s (section Directory)

* The counters are 32 bits, wrap, and reset to 0. Any write to a counter clears
  it, whatever the data (RC above).
* Fields not listed read 0 and ignore writes.
* An unmapped offset, an offset with apb_paddr[1:0] not 0, and a write to ID or
  STATUS complete with apb_pslverr = 1, read data 0 and no effect.
* No access is allowed while test_mode is 1, because the APB flops then run on
  clk_core and carry chain data in shift.
* While the core cannot serve (core reset including its stretch, or bist_mode
  set), every access completes with apb_pslverr = 1, read data 0 and no
  effect. A read that completes without an error therefore returns STATUS[1]
  and STATUS[2] as 0.
* An access that is under way when the core enters reset or BIST also ends
  with apb_pslverr = 1, unless the core has already answered it. An answered
  access may instead end normally with that answer, up to about three clk_apb
  cycles after the reset reaches the core logic. A read then returns the value
  from before the reset. A write has taken effect, and the reset then clears
  what it wrote.
* A write to DIR_s reads back 0 in apb_prdata. The directory window waits with
  apb_pready low during the directory clear and while a higher-priority client
  uses the directory.

TAP
===

IEEE 1149.1 on clk_tck. The instruction register has 4 bits, captures 0101, and
resets to IDCODE, both by rst_tck_n and in Test-Logic-Reset. Data registers
shift LSB first. jtag_tdo changes on the falling edge of clk_tck and is 0
outside Shift-IR and Shift-DR. The block has no boundary-scan register.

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
     - bit 0 test_mode, bit 1 bist_mode. Capture loads the current value, and
       Update-DR sets it. Reset to 00 by rst_tck_n and in Test-Logic-Reset.
   * - 0011
     - BISTSTAT
     - 30
     - capture only: bit 0 done, bits [29:1] fail[28:0]
   * - 1111 and all other codes
     - BYPASS
     - 1
     - captures 0

BIST runs once each time bist_mode rises in the core. done is set when all
engines have finished, and the fail bits are valid with it. The result stays in
BISTSTAT until the next run or a core reset. Setting both TESTCTRL bits is not a
supported mode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fail index
     - SRAM
   * - 6p + k
     - partition p, SRAM k = 3 bank + n (u_bank<bank>_sram<n>)
   * - 24, 25
     - transmit buffer SRAMs 0 and 1
   * - 26, 27
     - receive buffer SRAMs 0 and 1
   * - 28
     - directory

Resets
======

No port accepts a transfer while the logic behind it is in reset. The minimum
lengths are 4 clk_core cycles for rst_core_n, 4 clk_apb cycles for rst_apb_n,
and one clk_tck period for rst_tck_n (or any width above 1 ns with TCK stopped).
The plan, section Resets, derives them. At power-up rst_tck_n must be low
before rst_core_n or rst_apb_n is released, because the test-control register
that selects the modes and the APB clock has no other reset. After that the
resets may be applied alone or together, in any order.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - At assertion
     - At release
   * - rst_core_n
     - ch_ready, pc_req_ready and rx_tready fall one cycle before the logic
       behind them is reset. A sounding in progress is abandoned and no frame
       of it is completed. A request whose response has not been driven gets
       none, and pc_rsp_valid stays low. A transmit frame in progress is cut
       without tx_tlast. A receive frame in progress is discarded uncounted.
       An APB access under way ends as given in section APB registers.
     - About 70 clk_core cycles after rst_core_n rises the logic leaves reset,
       and ch_ready and pc_req_ready rise together in that cycle. A transfer
       in that first cycle is accepted normally. The directory clear then runs
       for 64 cycles, so the parser and the directory window wait, and
       rx_tready rises when the clear has ended, 66 cycles after the other
       readies. The first beat accepted on the receive port is taken as a
       header, and the first transmit beat is a header.
   * - rst_apb_n
     - apb_pready and apb_pslverr are low. An access in progress is abandoned
       without completion. A write that had already reached the core may take
       effect. Core traffic goes on.
     - An access in the first cycle after the release is served normally, after
       any acknowledge of an abandoned access has drained. The core finishes
       an abandoned access before it takes the new one, so an abandoned write
       that takes effect does so first.
   * - rst_tck_n
     - The TAP enters Test-Logic-Reset, the instruction becomes IDCODE and
       TESTCTRL 00. A test mode that was set ends (section Modes).
     - The TAP starts in Test-Logic-Reset. Functional traffic is not affected.

Modes
=====

The TAP's TESTCTRL register selects the mode. test_mode and bist_mode reach the
core through synchronizers within three clk_core cycles. The cycle counts below
start at the falling clk_tck edge that updates TESTCTRL.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Event
     - Outcome
   * - test_mode rises
     - Every functional ready is low within 3 clk_core cycles and stays low.
       Every functional valid output is low after 5 cycles, until shift
       starts. The APB flops move onto clk_core, which rules out APB accesses
       (section APB registers). The functional logic is not reset. Transfers
       under way are not completed, and a transmit frame is cut without
       tx_tlast.
   * - test_mode falls
     - The 64-cycle directory clear starts, and the parser and directory window
       wait for it. The readies return. The other functional state is what the
       scan left, and the block goes on from it. It can, for example, finish a
       cut transmit frame with tx_tlast. A core reset must therefore precede
       functional traffic after a scan test, and the neighbours ignore every
       functional output from test_mode rising until that reset.
   * - bist_mode rises
     - The readies fall as at a core reset, the functional logic is held in
       reset, APB accesses fail and BIST starts.
   * - bist_mode falls
     - The functional reset ends without a stretch and the directory clear
       starts. ch_ready and pc_req_ready return together within 6 clk_core
       cycles, and rx_tready 66 cycles later, when the clear has ended. The
       registers hold their reset values. The contents of the store, the frame
       buffers and the directory were undefined and the directory is now
       cleared.

Partition ports
===============

The four partitions are identical copies of ``csx_part`` with no parameter
override. Every port is registered at the partition edge. All ports are on
clk_core.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk_core
     - in
     - 1
     -
   * - rst_n
     - in
     - 1
     - synchronous functional reset, active low, synchronized at the top,
       includes the BIST hold
   * - part_id
     - in
     - 2
     - partition number, tied at the top
   * - test_mode
     - in
     - 1
     - scan mode, from the top's synchronizer, static in a mode
   * - bist_mode
     - in
     - 1
     - memory BIST mode, static in a mode
   * - scan_en
     - in
     - 1
     - scan enable
   * - scan_in
     - in
     - 24
     - scan chain inputs
   * - scan_out
     - out
     - 24
     - scan chain outputs, 0 until stitching, through ``csx_lockup`` wrappers
       kept in the netlist
   * - cin_valid
     - in
     - 1
     - compression input, one V matrix
   * - cin_data
     - in
     - 384
     - matrix word
   * - cin_credit
     - out
     - 1
     - one-cycle pulse, one compression input entry freed (the top starts with
       CIN_CREDITS = 2)
   * - cout_valid
     - out
     - 1
     - compressed tone out, in admission order
   * - cout_data
     - out
     - 96
     - angle word
   * - cout_credit
     - in
     - 1
     - one-cycle pulse from the packer, one packer entry freed (the partition
       starts with COUT_CREDITS = 4)
   * - rin_valid
     - in
     - 1
     - reconstruction input
   * - rin_data
     - in
     - 96
     - angle word
   * - rin_addr
     - in
     - 9
     - word address a = (base + g)[10:2]
   * - rin_credit
     - out
     - 1
     - one-cycle pulse, one reconstruction input entry freed (the top starts
       with RIN_CREDITS = 2)
   * - rd_valid
     - in
     - 1
     - precoder read broadcast, registered in the partition at edge n+1
   * - rd_index
     - in
     - 11
     - full matrix index. The partition answers when rd_index[1:0] = part_id.
   * - rd_data
     - out
     - 384
     - output register (edge n+3), 0 unless this partition was addressed
   * - wr_urgent
     - out
     - 1
     - level, high while the oldest buffered write has waited 16 cycles or
       more, until that write is done
   * - bist_start
     - in
     - 1
     - one-cycle pulse, starts March C- on the six SRAMs
   * - bist_done
     - out
     - 1
     - level, set when the run ends, cleared by bist_start
   * - bist_fail
     - out
     - 6
     - one bit per SRAM (index 3 bank + n), valid with bist_done

Credits. A sender may send one item per cycle while it holds a credit. Each send
consumes one credit and each credit pulse returns one. The reset restores the
initial credits.

Reads and writes. The partition reads the bank that rd_index addresses at edge
n+2 and drives the word from its output register at edge n+3. A rebuilt word
waits in the write buffer (8 entries, oldest first). In each SRAM cycle the
oldest buffered write whose bank is not read in that cycle is written, one write
per cycle. A reconstruction tone is admitted only when its word is sure of a
place in the write buffer, and a compression tone only when its angle word has a
reserved entry in the output queue.
