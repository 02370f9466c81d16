r01: first synthesis and the choice of L
=========================================

The partition was synthesized at the slow corner (SS, 709 ps) with the RTL of
commit 16a3d68 and the schedule package generated for each legal L, using the
flow's synthesis step (``make synth-csx_part`` with the package swapped). The
top was synthesized with the partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - L
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - csx_part
     - 3
     - 65,333
     - 16,381
     - 18,060
   * - csx_part
     - 4
     - 75,039
     - 19,190
     - 19,618
   * - csx_part
     - 6
     - 93,259
     - 24,813
     - 22,730
   * - csx_part
     - 8
     - 109,985
     - 29,641
     - 25,589
   * - csx_top
     - 3
     - 30,775
     - 8,364
     - 10,290

Cell area includes the six SRAMs of the partition (8,426 um2).

Diagnosis
---------

The planned 62,000 cells assumed L = 8. The engine alone is about 80,000 cells
there, because the rotating context holds 27 tones in flight and each rotator is
about 5,200 cells. The context grows with TONE_LAT / P, so cells fall steeply
with L.

Decision
--------

L = 3 comes nearest to 62,000 (5% over), and commit 6337346 regenerates the
schedule package for it. Each partition then admits one tone every 24 cycles.
The top is 23% over its planned 25,000 cells. It is left as it is for now and
recorded as open.
