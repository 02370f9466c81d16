================
Murcia-CSX plan
================

Design
======

Murcia-CSX compresses the local beamforming matrices of a multi-AP Wi-Fi 8 access
point into 802.11 compressed-beamforming angles for the peer access points,
rebuilds the peers' angle reports into matrices, and keeps those matrices for the
precoder. It is built on ASAP7 at 1.41 GHz as two levels: four identical hardened
partitions (``csx_part``) and the top (``csx_top``), which holds the shared units
and places the partitions in a row. The block has about 275,000 cells and 29
SRAMs.

What is seen at the ports and registers is specified in the Murcia-CSX interface
document. This plan covers the algorithm, the pipeline, clocks, resets and modes,
test, the floorplan and every budget.

Data flow
---------

This section follows one grouped tone in each direction.

* Compression. The channel estimator presents one 4x4 beamforming matrix V per
  tone on the west edge. The input stage keeps the tones of the programmed
  grouped set, numbers them g = 0, 1, 2 and so on from the first tone of a
  sounding, and sends tone g to partition g mod 4. The partition resolves V into
  12 Givens angles on its rotator array and quantizes them into a 96-bit angle
  word. The frame packer collects the four partitions' words in tone order,
  frames them with a header and CRC-32 in the transmit buffer and sends each
  frame on the north transmit port.
* Reconstruction. A peer frame arrives on the north receive port and is held
  whole in the receive buffer until its length and CRC-32 are checked. The
  parser looks the station slot up in the directory, and sends tone g's angle
  word with its store address to partition g mod 4. The partition dequantizes
  the angles, rebuilds the matrix with 72 rotations and writes the 384-bit word
  into its store through a write buffer.
* Read. The precoder presents an 11-bit matrix index on the east port. The
  index selects a partition (bits [1:0]) and a word within it, and the word
  returns on the east port six cycles after the request is accepted.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Unit
     - Function
   * - csx_part
     - rotator array
     - L pipelined CORDIC rotators, each with rotation and vectoring modes
   * - csx_part
     - sequencer
     - admits tones, runs the modulo schedule, holds the context file of the
       tones in flight
   * - csx_part
     - quantizer, dequantizer
     - binary angle to 9-bit phi and 7-bit psi codes, and back
   * - csx_part
     - matrix store
     - six 256x128 SRAMs as two banks of 384-bit words (512 words), write
       buffer of 8 entries, read pipeline, BIST multiplexers
   * - csx_part
     - partition BIST
     - one March C- engine for the six SRAMs in parallel, one fail flag per SRAM
   * - csx_top
     - input stage
     - channel port register, tone grouping, distribution to the partitions by
       credit
   * - csx_top
     - frame packer
     - in-order collection of compressed tones, framing, CRC-32, transmit buffer
       of two 256x128 SRAMs
   * - csx_top
     - frame parser
     - receive buffer of two 256x128 SRAMs, length and CRC-32 checks, header
       parsing, distribution by credit
   * - csx_top
     - station directory
     - one 64x28 SRAM shared by the hardware clear, the parser, the packer and
       APB through a fixed-priority arbiter
   * - csx_top
     - precoder read port
     - request register, broadcast to the partitions, gather of the returned
       words, response register, ready control for urgent writes
   * - csx_top
     - APB registers
     - control, status, counters, tone grouping, directory window, handshake to
       the core
   * - csx_top
     - TAP
     - IEEE 1149.1 controller, instruction register, test control and BIST
       status registers
   * - csx_top
     - top BIST
     - March C- for the four frame buffers and the directory, BIST start and
       status collection
   * - csx_top
     - reset control
     - reset synchronizers, core reset stretch, functional reset, directory
       clear start

SRAMs, clock gates, the clock multiplexer, lockup latches and synchronizers each
stand behind one wrapper (``csx_sram_256x128``, ``csx_sram_64x28``,
``csx_icg``, ``csx_clkmux``, ``csx_lockup``, ``csx_sync``).

Pipeline
--------

Every functional port of the top is registered in the first flop after its pin
and every output is driven straight from a flop. Readies may pass one AND gate
with a static mode signal after their flop. Every port of a partition is also
registered next to its pin, so a path between the levels is one flop-to-flop hop
across the top.

Inside a partition a compression tone waits in a two-entry input buffer and is
admitted at the next admission cycle when its result has a reserved place in
the output queue. A reconstruction tone is dequantized at admission, and is
admitted only when its rebuilt word has a place in the write buffer. A stalled
output therefore never stops the schedule. Compressed words leave the partition
in admission order, and the packer returns one credit for each word it takes.
The output queue holds at least ceil(TONE_LAT / P) + 2 entries, which is 11 at
L = 3, so full rate is kept with every tone in flight reserved.

Algorithm
=========

CORDIC
------

Values x and y are 18-bit two's complement numbers with 1.0 = 2^15. A matrix
element enters as its 12-bit code shifted left by 5. Angles z are 16-bit binary
angles (full circle = 65536, modulo arithmetic). A vectoring operation (VEC)
takes (x, y) with z = 0, and a rotation (ROT) takes (x, y, z). The operation is
bit exact in three steps.

1. Pre-rotation. For VEC, if x < 0 then x and y are negated and 32768 is added
   to z. For ROT, let zs be z read as a signed number. If zs >= 16384 or
   zs < -16384, x and y are negated and 32768 is subtracted from z. Negation is
   18-bit two's complement and wraps, which never happens for legal inputs.
2. Fourteen micro-rotations i = 0 to 13, all three registers updated from the
   old values::

      d  = VEC ? (y < 0 ? +1 : -1) : (signed(z) >= 0 ? +1 : -1)
      x' = x - d * (y >>> i)
      y' = y + d * (x >>> i)
      z' = z - d * A[i]   (mod 65536)

   Here ``>>>`` is an arithmetic shift (floor), x and y wrap at 18 bits, and
   A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, which is
   round(atan(2^-i) * 65536 / 2 pi). In VEC the z register accumulates A[i], so
   VEC returns z close to atan2(y, x) including the pre-rotation. ROT turns
   (x, y) counter-clockwise by z.
3. Gain correction of x and y: sat18((v * 19898 + 16384) >>> 15), where
   19898 = round(2^15 * 0.6072529350).

VEC returns the corrected x as magnitude and z after step 2 as angle, except
that the angle is 0 when x is 0 after step 2, which happens only for a zero
vector. ROT returns the corrected x and y. A rotator has exactly ROT_LAT = 20
cycles of latency. Its operands are read from the context registers in cycle t
and its results are seen there from cycle t + 20. It runs one micro-rotation per pipeline stage and
pads the rest with delay registers.

Compression and reconstruction
------------------------------

A tone's context holds R[0..31], the 18-bit values of its matrix
(V[r][c].re = R[2(4r + c)], V[r][c].im = R[2(4r + c) + 1]), and Z[0..15], 16-bit
angles. Z[0..11] are the 12 angles in the order of the angle word (phi11, phi21,
phi31, psi21, psi31, psi41, phi22, phi32, psi32, psi42, phi33, psi43) and
Z[12..14] hold the last-row phases a0, a1 and a2 of columns 0 to 2. Z[15] is
not used. "-Z" means 65536 - Z modulo 65536.

Column 3 of a matrix with orthonormal columns is set by columns 0 to 2 up to its
phase, so compression never reads or writes it. Compression takes 42
operations, in this program order, for i = 0 to 2:

a. VEC of V[3][i] writes the magnitude to V[3][i].re, 0 to V[3][i].im and the
   angle ai to Z[12 + i], and V[3][c] for c = i+1 to 2 is rotated by -ai;
b. for k = i to 2, VEC of V[k][i] gives phi(k+1, i+1) (magnitude to
   V[k][i].re, 0 to V[k][i].im), and V[k][c] for c = i+1 to 2 is rotated by
   -phi(k+1, i+1);
c. for l = i+1 to 3, VEC of (V[i][i].re, V[l][i].re) gives psi(l+1, i+1)
   (magnitude to V[i][i].re, 0 to V[l][i].re), and for c = i+1 to 2, for the
   real and then the imaginary part, the pair (V[i][c], V[l][c]) is rotated by
   -psi(l+1, i+1). The angle is clamped to [0, 16383] before it is written to
   Z.

Z[0..14] are then quantized into the angle word.

The 802.11 decomposition takes the phase of the last row out of each column
first and assumes that the last row stays real. It does not when V[i][i] is
near zero and psi(4, i+1) near pi/2, because that psi moves row i, whose phase
is arbitrary, into the last row. We therefore take the phase ai of V[3][i] only
when column i is reached. Column i itself is not rotated: its rows are turned by
their absolute phases and the word carries phi(k+1, i+1) - ai. Turning rows i
to 2 by -phi and row 3 by -ai is the same as turning rows i to 2 by -(phi - ai)
and then every row by -ai. Rows 0 to i-1 are zero in the columns that remain, so
the common turn changes only the columns' phases. This is why the later
columns' last-row elements are turned by -ai as well.

Both operands of a psi VEC are magnitudes, so psi lies in [0, pi/2] up to the
CORDIC's residual. The vector of a zero or near-zero pair has an arbitrary
angle that can fall outside, and the clamp keeps the angle that the rotations
use equal to the angle that is sent.

Quantization takes phi code = (z - ai)[15:7], with ai the last-row phase of
phi's column. For psi, with zs = z read as signed, the code is 0 if zs < 0, 127
if zs >= 16384, and zs >> 7 otherwise. Both steps are pi/256, the 802.11
codebook with 9-bit phi and 7-bit psi.

Reconstruction takes 72 operations. Z[0..11] are set from the dequantized codes
(z = code * 128 + 64 for phi and psi alike), and V starts as the identity
(diagonal real parts 32768, all else 0). The steps are applied in this order,
where G(psi) on rows i and l rotates, for c = 0 to 3 and for the real and then
the imaginary part, the pair (V[i][c], V[l][c]) by +psi, and D(phi) on row k
rotates V[k][c] by +phi for c = 0 to 3:

  G(psi43) rows 2, 3; D(phi33) row 2; G(psi42) rows 1, 3; G(psi32) rows 1, 2;
  D(phi22) row 1; D(phi32) row 2; G(psi41) rows 0, 3; G(psi31) rows 0, 2;
  G(psi21) rows 0, 1; D(phi11) row 0; D(phi21) row 1; D(phi31) row 2.

Six Givens steps of 8 rotations and six phase steps of 4 make the 72. Each
element value v leaves as sat12((v + 16) >>> 5).

Word lengths
------------

The angle code step is pi/256, which is 128 LSB of the 16-bit binary angle, so
half a code step is 64 LSB. The datapath is sized to keep the error of each
operation far below that.

* Angles of 16 bits leave 7 bits below the code step. Fourteen micro-rotations
  bring the CORDIC's residual angle down to about 1 LSB, and the rounding of the
  fourteen table constants adds at most 7 LSB.
* Values of 18 bits with 1.0 = 2^15 keep 5 guard bits below the 10 fraction
  bits of the 12-bit input, so the truncation of one rotation stays under half
  an input LSB. The two integer bits hold the CORDIC gain of 1.647 on elements
  whose magnitude is at most 1, which holds for a matrix with orthonormal
  columns.

These figures were compared with exact arithmetic by the reference model's
CORDIC functions. On random operands one VEC erred by at most 11.3 LSB of angle
and one ROT by at most 14.8 LSB of value (2^-15 units). Over 2,000 whole
compressions of random unitary matrices the psi error had a median of 1.0 LSB, a
99th percentile of 4 LSB and a maximum of 9.5 LSB. The sent phi - ai erred by a
median of 2.4 LSB and a 99th percentile of 41 LSB, and 48 of 12,000 exceeded
64 LSB. Nearly all of those are a shift common to the phis of one column. The
floating-point reference takes that column's phase from the input, while the
datapath takes ai from the last row when column i is reached, so single angles
say little here.

The measure that counts is the rebuilt matrix. The model's tests compare it,
as the largest column 2-norm of the difference after the best phase of each
column, with the exact decomposition quantized alike and rebuilt in floating
point:

.. list-table::
   :header-rows: 1

   * - Matrices
     - Count
     - Compression
     - Exact decomposition
   * - anti-identity
     - 1
     - 0.0177
     - 0.0184
   * - sparse, two zero elements
     - 1
     - 0.0079
     - 0.0122
   * - column permutations of the identity, phases 1, j, -1, -j
     - 6,144
     - 0.0194
     - 0.0194
   * - random unitary, parts within 0.02 of zero
     - 3,000
     - 0.0184
     - 0.0177
   * - random unitary
     - 300
     - 0.0136
     - 0.0138

The tests hold every matrix to 0.110, which is 12 (pi/512 + 32 LSB). A change d
of one angle moves a rebuilt column by at most d, and each of the 12 angles is
allowed half a step of quantization and 32 LSB of datapath error. Each set's
worst case is also held to the exact decomposition's plus one step, for a
datapath error that moves one angle across a step boundary. The RTL agrees with
the model bit for bit, so these figures hold for it as well.

Modulo schedule
===============

Each partition has L rotators, with L one of 3, 4, 6, 8 and 9, so that
P = 72 / L is whole. A tone is admitted only in a cycle where the global phase
counter (mod P) is 0, so one tone in either direction enters every P cycles.

Both directions use one table of 72 slots. Slot s names a rotator SLOT_ROT[s]
and an issue offset SLOT_OFS[s] from admission, and each direction places its
operations in those slots. Every pair (SLOT_ROT, SLOT_OFS mod P) is unique, so
two tones admitted any multiple of P apart never meet on a rotator, whatever
their directions. The table is generated from the reference model
(``model/gen_schedule.py``, written as the package ``csx_sched_pkg``). The
generator checks slot uniqueness, checks for collisions at every admission
distance k * P up to TONE_LAT for both direction mixes, checks every RAW, WAR
and WAW dependency of the program order against ROT_LAT, and executes the table
cycle by cycle against the sequential algorithm for both directions.

The figures below are printed by
``python3 model/gen_schedule.py --L 8 --out /tmp/x.sv`` (and the same with the
other values of L). TONE_LAT is the offset from admission at which the last
result is visible. The dependency bound of compression is ten dependent passes
of 20 cycles, 200 cycles.

.. list-table::
   :header-rows: 1

   * - L
     - P
     - ROT_LAT
     - TONE_LAT
     - Tones in flight
   * - 3
     - 24
     - 20
     - 203
     - 9
   * - 4
     - 18
     - 20
     - 200
     - 12
   * - 6
     - 12
     - 20
     - 202
     - 17
   * - 8
     - 9
     - 20
     - 200
     - 23
   * - 9
     - 8
     - 20
     - 202
     - 26

The context file holds one context (32 values of 18 bits and 16 angles of 16
bits, 832 bits) for each tone in flight, less the registers that the schedule
never reads. At L = 8 that would be up to 23 contexts. The first synthesis
(below) showed that only L = 3 comes near the planned cell count, so the
partition is built at L = 3, with 9 contexts.

Store and read path
===================

A partition's 512 words sit in two banks of 256 rows. For matrix index i the
partition is i[1:0], the word address is a = i[10:2], the bank is the XOR of the
nine bits of a and the row is a[8:1]. Each bank is three fakeram_256x128
(u_bank0_sram0..2, u_bank1_sram0..2) holding bits [127:0], [255:128] and
[383:256] of the word. Because bases are multiples of 4, tone g of a station
lives in partition g mod 4, the partition that rebuilt it. Parity banking
spreads both the reads of one tone across stations and the reads of neighbouring
tones of one station over the two banks.

The read path is the block's tightest structure. The port budgets leave 248 ps
inside the block at each end, so each end has its register next to the pins, and
the partition registers its broadcast and its answer at its south edge. Edges
are counted from the edge n that accepts a request at the top.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Place
   * - n
     - request register
     - top, east end
   * - n+1
     - partition read register (rd_valid, rd_index)
     - each partition, store edge
   * - n+2
     - SRAM address capture (through the BIST multiplexer), ce on the
       addressed bank only
     - partition store
   * - n+3
     - partition output register, bank select, zero unless addressed
     - partition, store edge
   * - n+4
     - gather register after the OR chain
     - top, east end
   * - n+5
     - response register driving pc_rsp_valid and pc_rsp_data
     - top, east end at the pins

The precoder samples at n+6, so the latency is 6 cycles from acceptance. A
request waits at most one cycle for pc_req_ready, so the latency from the first
cycle of pc_req_valid is at most 7, the limit. No stage is in reserve.

Reads have priority in the store. A rebuilt word waits in the write buffer
(8 entries, oldest first). In each SRAM cycle (edge n+2) the oldest buffered
write whose bank is not read in that cycle is written, one write per cycle,
across all three SRAMs of its bank at once. A partition raises wr_urgent while
its oldest write has waited 16 cycles or more, and holds it until that write is
done. The top registers wr_urgent and then drops pc_req_ready for exactly one
cycle, provided at least P cycles have passed since the last low cycle. No
request is accepted at the edge n that ends that cycle, so no partition reads at
edge n+2, and every partition with a waiting write uses that free SRAM cycle. A
partition writes only into a cycle that it has seen free. Since P is at
least 8, pc_req_ready is never low two cycles in a row, and one free cycle every
P cycles matches the rate of one rebuilt word every P cycles.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional and BIST
     - Scan shift
     - Domain
   * - clk_core
     - 709 ps (1.41 GHz)
     - 10 ns
     - datapath, store, directory, BIST engines, core side of the APB registers
   * - clk_apb
     - 10 ns (100 MHz)
     - not used (APB flops moved onto clk_core)
     - APB interface and its half of the handshake
   * - clk_tck
     - 20 ns (50 MHz)
     - 20 ns
     - TAP

The three clocks are asynchronous to one another. The crossings are the APB
four-phase handshake (request into the core and acknowledge back, each through
``csx_sync``), the core's "cannot serve" level to the APB side, test_mode and
bist_mode from the TAP into the core (u_sync_test_mode, u_sync_bist_mode), the
BIST status from the core to the TAP (done is synchronized, and the fail bits are
read through it because they are stable once done is set), and the reset
synchronizers. In shift mode ``csx_clkmux``, selected by the output of
u_sync_test_mode, moves the APB flops onto the core tree.

Resets
------

Each domain has its own active-low reset port.

* rst_core_n passes a three-flop synchronizer in clk_core with no asynchronous
  reset, so it is synchronized for assertion as well as release. The core logic
  then resets synchronously, because ASAP7 has no scan flop with an asynchronous
  reset. A stretch counter holds the core reset for 64 clk_core cycles after the
  synchronized release. The functional reset of the partitions and the top units
  is the core reset OR the synchronized bist_mode. The ready registers take
  their reset from the second synchronizer stage, so every functional ready is
  low one cycle before the logic behind it enters reset.
* rst_apb_n passes a three-flop synchronizer in clk_apb likewise and resets the
  APB side only.
* rst_tck_n (TRST) resets the TAP controller, the instruction register and the
  test control register asynchronously (DFFASRHQNx1, not scanned), as IEEE
  1149.1 requires, so test_mode and bist_mode are 0 after power-up even with TCK
  stopped. Their core copies are reset by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset alone
     - Effect
     - Kept
   * - rst_core_n
     - functional readies low one cycle early, then every core unit resets
       (tones in flight, write buffers, frames in progress, read pipeline,
       registers and counters). The APB side sees the core as unable to serve
       and ends with PSLVERR = 1 any access that the core has not yet
       answered. After the release and the stretch ch_ready and pc_req_ready
       rise and the 64-cycle directory clear runs, and rx_tready rises when
       the clear has ended.
     - APB interface state, TAP state and test control. Store words already
       written stay readable. Rebuilt words still in a write buffer are lost.
   * - rst_apb_n
     - APB interface and its half of the handshake return to idle. An access
       in progress is abandoned, and a request that the core had already seen
       completes in the core.
     - every core register, the directory, all traffic
   * - rst_tck_n
     - TAP to Test-Logic-Reset, instruction IDCODE, test control 00. A set
       test_mode or bist_mode falls in the core within three clk_core cycles,
       with the effects of leaving that mode.
     - all functional state in func mode

Minimum lengths, derived from what each reset must clear:

* rst_core_n is low for at least 4 clk_core cycles (2.84 ns at 709 ps, 40 ns in
  shift) with clk_core running. The first synchronizer flop samples the pin with
  no asynchronous path, so a low that falls between edges or resolves late at
  its first edge must still be seen cleanly at later edges. Four cycles give at
  least two clean samples whatever the phase. Every core flop resets
  synchronously in one cycle, so the pipelines need no more. The cross-domain
  handshake is covered by the stretch. The APB side must see the core in reset
  through its two-flop synchronizer, which takes at most 3 clk_apb cycles
  (30 ns, 43 clk_core cycles), and the stretch keeps the core reset for at least
  64 clk_core cycles (45.4 ns). Even a minimum-length core reset therefore ends
  every APB access in flight before the core serves again.
* rst_apb_n is low for at least 4 clk_apb cycles (40 ns) with clk_apb running,
  by the same synchronizer argument. After the release a new access waits until
  the core's acknowledge of an abandoned access has fallen, which the core
  drives low within three clk_core cycles of seeing the request fall. An access
  that the core still holds when its request falls (in decode, behind a counter
  carry or in the directory window) finishes without an acknowledge, and the
  core takes the new request from idle only after that.
* rst_tck_n is asynchronous. It is low for at least one clk_tck period (20 ns)
  with TCK running, or for any width above 1 ns with TCK stopped. TMS should be
  held high while it is released, so the controller stays in Test-Logic-Reset
  whatever the recovery margin to the next TCK edge.

After rst_core_n rises the logic leaves reset after three synchronizer stages,
the 64-cycle stretch, the output register and the units' copies of it, about
70 clk_core cycles (50 ns) after the release. ch_ready and pc_req_ready rise in
the first cycle out of reset, and the directory clear starts in the same cycle.
rx_tready rises when the clear has ended, 66 cycles after the other readies
(the 64 cycles of the clear and two registers in the parser). The resets may be
asserted and released in any order and together.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Mode
     - Case analysis
     - clk_core
     - Active
   * - func
     - test_mode = 0, bist_mode = 0, scan_en = 0
     - 709 ps
     - everything
   * - shift
     - test_mode = 1, bist_mode = 0, scan_en free
     - 10 ns
     - scan shift and capture, APB flops on the core tree, TAP on clk_tck
   * - bist
     - test_mode = 0, bist_mode = 1, scan_en = 0
     - 709 ps
     - BIST engines and TAP

test_mode and bist_mode come from the TAP's test control register. A constant does
not pass through a flop, so the case analysis sits on the outputs of
u_sync_test_mode and u_sync_bist_mode. These synchronizers and the TAP's flops
are not scanned, since they hold the mode during shift.

The shift mode leaves scan_en free, so one set of constraints times both the
shift paths and the capture paths (test_mode = 1, scan_en = 0) at 100 MHz. The
functional logic is held in reset only in bist mode. In scan mode it is not
reset, so a capture cycle observes the real D paths of the functional logic.
``csx_icg`` passes the clock while test_mode or scan_en is 1.

While test_mode or bist_mode is 1, every functional ready is low. In bist mode
every functional valid output is low too, and APB accesses complete with
PSLVERR = 1 and no effect. In scan mode the valids and the APB flops carry chain
data in shift, so no APB access is allowed.
The SRAM wrappers gate ce and we off while test_mode is 1. Even so, the
directory clear starts whenever the functional reset ends and whenever test_mode
falls, so that no entry is used that the scan state could have produced. Leaving BIST therefore needs no
core reset, and after BIST every SRAM's contents are undefined.

Test
====

Scan
----

Flops are replaced by scan flops after the floorplan, and chains are stitched by
placement after the first global placement: 24 chains in each partition and 16
at the top. The top ports scan_in[111:0] and scan_out[111:0] carry the top's
chains on bits [15:0] and partition p's chains on bits [16 + 24p + 23 : 16 + 24p].
Every partition chain ends in a lockup latch (``csx_lockup``, DLLx1, transparent
while its clock is low), and a top chain gets one wherever it passes from one
clock tree to another, for example from the APB flops behind the clock
multiplexer to core flops. scan_en has its own buffer tree at both levels. In
the RTL scan_out is 0, and the lockup latches stand in the netlist ready for
stitching.

Memory BIST
-----------

March C- runs at the core clock on all 29 SRAMs, with the compare registered
after the SRAM output. Each partition's engine tests its six SRAMs in parallel,
and the top engine tests the four frame buffers and the directory. A 256-word
SRAM takes 10 operations a word, 2,560 cycles (1.8 us), plus the engine's
pipeline. BIST starts when bist_mode rises in the core. The top BIST controller
pulses bist_start to the four partitions and the top engine, and done is the AND
of all engines' done.

TAP
---

The TAP has a 4-bit instruction register with IDCODE, TESTCTRL (test_mode and
bist_mode), BISTSTAT (done and 29 fail bits) and BYPASS. The codes and registers
are in the interface document. The TAP is the only way into a test mode.

Verification
============

Benches
-------

Each level is signed off with a testbench of its own, which is the bench that
its design file names. The function checks (bench, coverage, mutants and the
gate-level runs) judge each level by that bench alone.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Level
     - Testbench
     - Stimulus and checks
   * - csx_part
     - ``tb/csx_part_tb.sv`` (csx_part_tb)
     - Drives the partition ports directly with the model's vectors
       (tests/cases). It models the write buffer from the port history and
       checks in every cycle wr_urgent, rd_data (the stored word, or 0 when
       the partition is not addressed), each compressed tone on cout, and the
       credit pulses.
   * - csx_top
     - ``tb/csx_tb.sv`` (csx_tb)
     - Drives the top's channel, frame, precoder, APB and JTAG ports against
       the reference package and the model's cases, with the four partitions
       inside.

The top-level bench also runs the partitions, but it no longer counts for the
partition's checks. Sign-off takes another bench of a design only as an extra
bench of the same top, which cannot name an instance such as dut.u_part0, and
an extra bench does not count at a release anyway.

Partition runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - workload
     - 120 compression and 120 reconstruction tones with both inputs kept
       full, every packer credit returned at once, and a precoder read in every
       cycle over all four partitions (about one in four for this one), with
       free cycles only as the top gives them. The rate is taken over 224
       completions, leaving out 8 at each end. The run prints slots_per_tone
       and the start and end of that window (workload_from_ns,
       workload_to_ns), over which the power check takes the activity.
   * - deep
     - Every write buffer depth from 1 to 8 under a hammer on one bank, with
       repeated addresses whose newer word must win, then a drain in age order
       and a shuffle with the buffer full.
   * - hammer
     - Reconstruction and compression at full rate under a hammer on one bank,
       with free cycles by the top's rule.
   * - stress (seed 1)
     - Random reads with long runs on one bank, both directions, and a packer
       that returns credits up to 40 cycles late.
   * - churn (seeds 1, 2)
     - Reconstruction into twelve addresses while the hammer moves between the
       banks, so that words of both banks wait together.
   * - shuffle (seeds 1, 2, 3)
     - The read port blocks the bank of the oldest buffered word, so that
       younger words of the other bank pass it.
   * - reset (seeds 1, 2)
     - 18 resets in mid-traffic, many of them aimed at the cycle in which a
       tone is admitted or finishes. Nothing admitted before a reset may leave
       the partition after it.
   * - bist
     - March C- clean and with a write of ones or of zeros lost by a short drop
       of bist_mode, then every word read back through the functional port:
       all zeros after a clean run, and one row of ones after a write of zeros
       lost in the last read-write element. Before that, 32 March runs with
       one cell stuck in the SRAM model, at 1 and then at 0, in each of the 16
       groups of 8 bits of all six SRAMs at once, and every SRAM must fail.
       Then functional traffic while bist_start pulses without bist_mode.

The twelve runs take 2.1 s of simulation together, 1.0 s of it in the bist
run.

Results
-------

The figures below come from run verif (``signoff run signoff/csx_part.toml
--only design,bench,coverage,mutants``, commit 3f4c616), with the
partition bench alone. A release run cannot be combined with ``--only``. It
holds these checks to the same bars and leaves out extra benches, of which the
partition has none, so the figures are those a release would judge.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Bar
     - Run verif
   * - lines covered
     - 90%
     - 100%
   * - branches covered
     - 90%
     - 99.4%
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - 14 of 20
     - 19 of 20 (95%)
   * - slots_per_tone
     - at most 72
     - 72.0
   * - gate-level runs (synthesized and final netlists, four starts each)
     - every run passes
     - 24 of 24
   * - power at the workload (SS)
     - none
     - 92.98 mW over the workload window (run verif, commit d70136c)

The power check takes the activity of the workload run over its window, and
gives 92.98 mW at SS, against 91.2 mW in r09, when the partition's power came
from the whole top-level workload run through dut.u_part0. That r09 figure has
not been measured again. On the release layout (r11) the same check gives
92.47 mW at SS over the partition bench's window (335.8 to 4,152.8 ns), and the
partition's static drop at that power is 0.33% on VSS and 0.29% on VDD. Both
r11 figures are estimates, since the SRAMs' power rests on their typical-only
view. Over the whole run, reset and drain included, the partition draws
92.75 mW (run verif). The top's IR analysis takes the partition's power from
the partition's own report.

The branch left uncovered is the negative saturation of the rounding in
csx_engine (``rounded[13] ? 12'h800 : 12'h7ff``), which no vector of the model
reaches at the partition. The top-level bench reached it in r09 and again in
r11, whose top sign-off covers 674 of 674 branches.

Five mutants survived run verif. Four of them can't be caught from the ports:

- csx_lockup's clock stuck at 0. The latch is then always transparent, and its
  D input is tied low until the chains are stitched.
- Bit 0 of tone_valid inverted before its register. The flop then toggles
  between admission cycles, and since P is even it holds the right value at
  every admission edge, where alone it is read.
- kept_new[1] stuck at 1 in first_if_moved0, and slot_older[5][3] stuck at 0 in
  first_after_write0. Both change the bank order only when a bank 1 word is
  older than the second word of bank 0. Rebuilt words arrive at least P
  cycles apart, and while both banks hold words one of them is written in
  every cycle, so that state is never reached.

The fifth, zeros_q[90] of the March engine stuck at 1, hides a fault in bits
80 to 87 of SRAM 5 alone. From the ports the bench can only lose whole March
operations or store whole rebuilt words, and either changes far more bits. The
bist run therefore sets a stuck cell in the SRAM model
(tb/models/fakeram_fault_pkg.sv), which catches this mutant and every other
fold flop of the engine stuck at 1. A fold flop stuck at 0 already fails the
clean March runs.

Floorplan and power grid
========================

Partition
---------

The partition's synthesized netlist, with every flop counted as its scan twin,
has 10,051 um2 of cells. The routed layouts of run r09 showed what taps, the
clock tree, hold buffers and repair add: 8.1%. Utilization 64% is the planned
density, so the rows are sized for 10,051 x 1.081 / 0.64 = 16,977 um2. The
routed partition holds 10,807 um2 of cells, taps included, which is 63.4% of
its 17,041 um2 of rows.

The six fakeram_256x128 (16.72 x 84 um each) stand in one row as three mirrored
pairs (MY and R0), each pair facing a shared channel of 8 um kept free of cells.
The row is 3 x (2 x 16.72 + 8) = 124.3 um wide and 84 um high, and the core is
the row plus 2.5 um at each end, 129.33 um. The rows around the SRAM row then
need 16,977 / 129.33 = 131.3 um of height, and with the SRAM row and its 2 um
halos (88 um) the core is 219.78 um high, in whole row pairs. With its margins
the partition is 130.41 x 220.86 um (28,802 um2, under the 31,000 um2 of the
limits). The utilization check holds the routed partition to 63-65%.

The rotator array and sequencer sit next to the north edge, where the ``cin_``, ``cout_``
and ``rin_`` ports are. The store sits next to the south edge: the SRAM row with a
band of rows between it and the edge holding the bank select and output
registers, next to the ``rd_`` and wr_urgent ports. The SRAM clock pins are
balanced with their flops, and the 50 ps SRAM hold time is met with two to three
buffers on each SRAM input. All four copies are placed R0 with the same pin
order.

Top
---

The partitions stand in a row from west to east with cell-free channels of
10 um (at most 12 um), and each cap holds a stack of two frame buffers (16.72 um
wide) 2 um from the first partition, with a column of logic between the stack
and the die edge. A cap of 35 um gives 4 x 130.41 + 3 x 10 + 2 x 35 = 621.64 um
of core width, 625.97 um of die width with the margins, and half of that as
height, 312.12 um in whole row groups. The strips above and below the row are
then (307.8 - 220.86) / 2 = 43.5 um high. The top's own cells after synthesis
are 11,203 um2 (32,939 cells), about a quarter of the rows in the caps and
strips, so the 2:1 ratio and not the top's area sets the height.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die_area_um2 (top)
     - 195,376 (625.97 x 312.12 um), limit 200,000
   * - die_area_um2 (partition)
     - 28,802 (130.41 x 220.86 um), limit 31,000

Each cap's stack stands in its northern end, with the SRAM pins facing the die
edge. The southern end of the cap is then free for logic at the full cap width.
With the stacks halfway up the row, the parser spread along the 11 um column
beside them and the placement of the top missed by 483 ps; the parser's
directory-lookup registers are held in the south strip under the west cap, next
to the parser.

Partitions route M1 to M6 and the top M1 to M7. M7 is vertical, so no east-west
top signal can cross a partition and the long buses run in the strips.

* North strip: the input broadcast (384 bits and control), the compressed words
  to the packer, the reconstruction inputs from the parser.
* South strip: the read gather, one 384-bit bus into which each partition ORs
  its word at its own tap, the read address broadcast, wr_urgent, APB, TAP,
  directory, BIST control and the scan pins.
* West cap: channel input pins in the upper half of the west edge, input stage,
  receive buffer SRAMs and parser, with the ``rx_`` pins at the west end of the
  north edge.
* East cap: precoder pins, read port, transmit buffer SRAMs and packer, with the
  ``tx_`` pins at the east end of the north edge.

A 43.5 um strip has about 910 horizontal M4 tracks (48 nm pitch) and 680 M6
tracks (64 nm). The densest north cut, between partitions 1 and 2, carries about 800
wires (the input broadcast, two partitions' reconstruction inputs and two
partitions' compressed words), and the south strip about 400 (the passing gather
bus and the broadcast). The north cut then takes about half of the M4 and M6
tracks together, which global routing judges at each layout.

As built, synthesis joins each bit of the read gather into one OR4 beside the
gather register, which stands below partition 2, so the words of partitions 0
and 1 both cross the middle of the south strip (768 wires where the chain has
384). With the strips' via stacks and the routing reserves, every layout so far
ends its global route a few tracks over the adjusted capacity in both strips.
Keeping the chain's links as gates at their partitions removed the south
strip's share in a trial, but the clock tree built on that placement was 8 to
19 levels deep (runs/r16_overflow.rst), so release 1.1 keeps the OR4 join.

Power grid
----------

Power comes from bumps at a 50 um pitch over the whole outline, 13 x 6 sites on
the 626 x 312 um top, VDD and VSS alternating like a checkerboard, on M9
(vertical) and M8 (horizontal). The top's grid runs M9, M8 and M7 down to the
partitions' M6 supply pins. Inside a partition the M1 rails are fed by M5 and M6
straps, and M5 crosses the SRAMs' M4 supply pins. The SRAM row is the densest
load: six SRAMs at 4 mW in 124.3 x 84 um are about 2.3 W/mm2 at the workload, so
the grid is denser over it. For sign-off each bump is a set of source points,
2 um apart, on every M9 strap of its supply under its 20 um pad, not a single
point (flow/csx_top/bumps.py writes them from the final DEF).

Sign-off's analysis gives each partition one node, joined to the midpoint of
each of its M6 pin shapes (42 a supply, 0.288 um wide, the partition's full
width). So each partition's current, 146.8 mA at the workload, enters the top's
grid along one vertical line at the pins' midline, and the top's grid is drawn
around that line:

- M7. A VSS strap on each partition's midline, with a VDD strap 0.16 um to each
  side of it, then 10.8 um pairs standing 5.4 um from them. The midline strap
  takes the VSS midpoints' current straight down its vias. The VDD midpoints
  each reach two straps 0.70 um away through 0.93 ohm of pin metal each, about
  1.6 mV at 3.5 mA a pin (0.26%). At r12's pitch, with the midline 2.05 um from
  the nearest VSS strap, the pin metal alone took 5.9 to 6.7 mV (r14 record).
- Cuts. Each M6-M7 crossing carries 4 x 7 V6 cuts, the most that the deck's
  45 nm spacing allows in 0.544 x 0.288 um.
- M8. 1.7 um straps at the pins' 5.4 um pitch, with each pin pair in the 1 um
  gap between its row's two straps, so that a pin's current meets M8 within
  0.31 um of M7. 1.7 um is the widest strap that leaves the 1 um the deck asks
  between wide M8 edges at that pitch.
- M9. 2 um straps (the kit's widest) at 6.104 um, 23 pitches to the partitions'
  140.4 um, with a VDD strap over every partition's midline.

With this grid sign-off reads 1.56% (VDD) and 1.50% (VSS) at the partitions'
nodes, against the top's 1.9% share (r14). Most of what is left is the mesh's
spreading from the four lines to the bumps. In a trial grid of r14 (t3), setting
one layer's resistance near zero took 60% of the drop off for M8, 35% for M9 and
26% for M7.

Budgets
=======

Timing
------

The period is 1 / 1.41 GHz = 709 ps at SS, 0.63 V, 100 C with 5% OCV, with 21 ps
setup and 8 ps hold uncertainty. Hold is also met at FF, in every mode. Port
budgets count from the mean clock arrival at the port registers, so clock
insertion cancels. The port registers of one interface are placed together on
one branch of the tree and lie within 35.45 ps (5% of the period) of their mean.
The top's own registers stand on the partitions' registers' mean, so that the
port budgets of flat timing, which count from the mean of all sinks, equal
those of each level's own sign-off: the top's register branches wait one SLVT
buffer at the point where they leave a partition's branch
(flow/lib/block_clock.tcl; r12: the top's registers at 347.6 ps and the
partitions' at 351.8 to 363.1 ps at SS, midway between early and late).

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Ports
     - Outside
     - Inside
     - Note
   * - ``pc_``
     - 461 ps (65%)
     - 248 ps
     - the precoder sits across the die
   * - ``ch_``
     - 319 ps
     - 390 ps
     -
   * - ``tx_``, ``rx_``
     - 355 ps
     - 354 ps
     -
   * - ``apb_``
     - 4 ns
     - 6 ns
     - of 10 ns
   * - jtag_tms, jtag_tdi
     - 8 ns
     - 12 ns
     - of 20 ns, captured on the rising edge
   * - jtag_tdo
     - 8 ns
     - 2 ns
     - launched on the falling edge, 10 ns before the capturing edge

The inside figures include the port register's setup or clock-to-output and the
21 ps setup uncertainty.

Every partition port is registered next to its pin, so the top's wire gets most
of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part of a path between the levels
     - Into a partition
     - Out of a partition
   * - the top's wire, its OR gates or buffers, the top register's
       clock-to-output or setup, and the clock arrival difference between
       the levels' port registers
     - 560 ps
     - 540 ps
   * - setup uncertainty
     - 21 ps
     - 21 ps
   * - inside the partition, between the port and its register
     - 128 ps
     - 148 ps
   * - total
     - 709 ps
     - 709 ps

The partition's constraints (func and bist) and its sign-off configuration
therefore carry input delays of 560 ps and output delays of 540 ps. Flat timing
across both levels checks each whole path, the sum of both sides, against the
period.
The longest top wires (the gather from partition 0 to the east end, the read
broadcast back, and the input broadcast to partition 3) are about 500 um long
and are buffered in the strips.

Throughput and latency
----------------------

A partition completes one tone in either direction every P = 72 / L cycles, 24
at L = 3. The four partitions together take 4 / P tones a cycle, about 235
million tones a second. A 996-tone sounding then takes about 5,980 cycles
(4.2 us), while its four frames need only 755 beats of the transmit port. The
workload run reports slots_per_tone as L times the measured cycles per completed
tone per partition, which must not exceed 72.

The read latency is 6 cycles from acceptance and at most 7 from the first cycle
of pc_req_valid. The read port takes one request a cycle, less at most one cycle
in every P while writes are urgent (23 in 24 at L = 3 in the worst case).

Power and IR drop
-----------------

The limit is 3% static drop at 1.25 times the power of the sustained workload
(compression and reconstruction at full rate and a precoder read every cycle).
Static drop is linear in current, so this is 2.4% at the workload power. The
levels' drops add, so the budget is shared out: the top (bumps to partition pins) gets
1.9% and the partition 0.5%. At 0.63 V these are 12.0 mV and 3.2 mV. For the IR
analysis each 256x128 SRAM draws 4 mW and the 64x28 1 mW, each accessed every
cycle. The SRAM power rests on the kit's typical-only fakeram_256x128 view, so
the IR figures are estimates.

Cells, hold buffers and threshold voltages
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Budget
     - Derivation
   * - hold buffers
     - under 7% of cell area
     - 6 SRAMs x 138 inputs = 828 inputs, 2 to 3 buffers each of 0.058 to
       0.073 um2, is 97 to 181 um2, 1.0 to 1.8% of 10,051 um2. The rest is
       for the lockup latch and scan paths at FF in shift.
   * - SLVT cells
     - under 35% of cells
     - one micro-rotation per stage is about 510 ps at SS in RVT (estimate),
       so SLVT is kept for the SRAM-side multiplexers and the read path ends
   * - skew
     - 60 ps in a partition, 120 ps across the hierarchy
     - SRAM clock pins balanced with their flops, no early SRAM clock
   * - utilization
     - 64% in a partition (63-65%)
     - 10,051 um2 grown by 8.1% in 16,977 um2 of rows
   * - channels
     - at most 12 um
     - 10 um
   * - chain length
     - within 2% at each level
     - flops of a partition / 24 and flops of the top / 16. The partition's
       14,925 scan flops give chains of 621 or 622 flops.
   * - cells
     - 62,000 a partition, 33,000 at the top
     - The requirements estimate 25,000 cells for the top. Synthesis gives
       32,939 (11,203 um2), so the top's estimate is 33,000, and 4 x 62,000 +
       33,000 = 281,000. The locked limits hold each level's synthesized
       cells to at most twice its estimate (124,000 and 50,000), a ceiling,
       since synthesis settings alone move the count by half.

First synthesis
---------------

The partition was synthesized at each L with the committed RTL at commit
16a3d68 (run r01 in runs/), and the L that comes nearest to 62,000 cells was chosen.
Cell area includes the six SRAMs (8,426 um2).

.. list-table:: First synthesis (SS, 709 ps)
   :header-rows: 1

   * - Level
     - L
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - partition
     - 3
     - 65,333
     - 16,381
     - 18,060
   * - partition
     - 4
     - 75,039
     - 19,190
     - 19,618
   * - partition
     - 6
     - 93,259
     - 24,813
     - 22,730
   * - partition
     - 8
     - 109,985
     - 29,641
     - 25,589
   * - top (partitions as black boxes)
     - 3
     - 30,775
     - 8,364
     - 10,290

L = 3 is the nearest, 5% over the plan, so each partition admits one tone every
24 cycles. The context file, not the rotators, sets the size: it grows with the
number of tones in flight, TONE_LAT / P, which was 11 at L = 3 and 27 at L = 8
in that synthesis.
The top came out 23% over the requirements' 25,000 cells here and comes out 32%
over with the frozen RTL (32,939), mostly in the input stage and the packer's
tone queues, so the plan takes 33,000 as the top's estimate.

RTL freeze
==========

The RTL is frozen at commit 4edd4c3 (rtl/ and the schedule package it
generates). The whole sign-off runs of both levels, in run r09 and again in the
release run r11, called for no RTL change. Each miss they found was mended in
the flow, the constraints or the sign-off configuration, or stands open in the
sign-off pending list. Since the freeze rtl/ has changed only to mend faults
that a failing test showed. From the freeze on, a change to rtl/ needs a reason
from a report, a review finding or a failing test, named in its commit message,
and is run again through the whole sign-off of both levels. The testbench,
models and checks may still grow.
