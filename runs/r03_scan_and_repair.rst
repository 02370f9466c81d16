r03 and r04: scan flops, setup repair and the March C- engine
==============================================================

r03 (commit 6bc2a8f) swaps every scanned flop for its scan twin after the
floorplan and repairs setup after design repair. r04 (commit bc07474) adds the
registered March C- outputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Scan flops
     - WNS func (ps)
     - WNS bist (ps)
     - Hold (ps)
     - SLVT
     - Utilization
   * - r03
     - csx_part
     - 16,357
     - 0.0
     - -530.9
     - +30.7
     - 12.2%
     - 58.5%
   * - r03
     - csx_top
     - 10,833
     - -331.8
     - -331.8
     - +16.4
     - 22.8%
     - 
   * - r04
     - csx_part
     - 16,624
     - 0.0
     - 0.0
     - +30.0
     - 11.7%
     - 58.2%

Utilization is the checks/floorplan.py figure: placed cell area over the core
less the SRAMs, their halos and their channels.

Bist mode
---------

With func met, bist mode missed by 531 ps in the partition::

  u_bist.element[2] -> u_store.u_bank0_sram0.u_macro/wd_in

The March C- engine decoded its write pattern from its state and drove all 768
SRAM data pins through a 12-level buffer tree. Setup repair sees only the func
mode. Fix: every engine output now comes from a flop, with one pattern flop for
each data bit behind an issue register (commit bc07474). r04 meets bist mode.

Floorplan sizing
----------------

The scan swap raised the partition's placed utilization to 66.8% against the
planned 64%, because the floorplan had been sized from the flops before the swap.
The floorplan now counts each flop as its scan twin, and the partition grew from
254.9 to 257.6 um tall (58.2% in r04).

Top regions
-----------

Placement regions for the west cap, east cap and south strip were tried on the
same netlist. They made the top worse (-1,793 ps against -274 ps without), since
units such as the register file and the BIST controller feed several regions,
and chains of buffers then ran between the regions. The regions are written
(flow/csx_top/regions.tcl) and off by default.

Not checked
-----------

Hold was not repaired at placement, and no clock tree was built, so both hold
figures are on an ideal clock.
