r02: first placement at L = 3
=============================

Both levels were placed at full size at commit 9506f1d: the partition from its
own netlist, the top against the partition's abstract and slow view. There was
no setup repair at placement and no scan flops yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - SLVT
   * - csx_part
     - 71,406
     - -72.4
     - -4.31
     - +14.3
     - 9.4%
   * - csx_top
     - 44,842
     - -731.0
     - -734.9
     - -4.1
     - 24.2%

Partition
---------

Every failing path lies inside a CORDIC micro-rotation stage, from one stage's
y or z register to the next stage's x or direction register::

  -72.4 u_engine.g_rot[2].u_rotator.y[2][2] -> u_engine.g_rot[2].u_rotator.x[3][17]
  -67.1 u_engine.g_rot[2].u_rotator.z[12][1] -> u_engine.g_rot[2].u_rotator.up[13]

The 18-bit add is a ripple of majority gates. The synthesis estimate had met the
clock with 4 ps to spare, so the miss comes from placement wires and the lack of
any repair. Fix: setup repair after design repair in the placement stage (r03).

Top
---

The top's misses are structural, single-cycle paths across the die::

  -731.0 u_parser.entry_base[10] -> u_parser.buffer_busy[0]
  -712.4 u_input.pin_tone[4] -> u_input.ready_q
  -702.3 u_top_bist.u_march_rx.running -> u_top_bist.u_march_rx.running

The parser and packer looked up the directory in the south strip within one
cycle, and the input stage made its eight range and eight extra-tone compares and
the ready decision in one cycle. Fix in the RTL: registered directory requests and
answers at both ends and a separate grouping stage (commit 37c17b2).
