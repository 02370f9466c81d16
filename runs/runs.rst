Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 21 ps of
setup uncertainty, on an ideal clock before the clock tree. WNS and TNS are for
the func mode unless the row says otherwise; hold is the worst hold slack at SS.
No run has reached global routing yet, so overflow and router DRC counts are
not measured.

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

Area is the design area of the placed level (cells and macros; the top counts
the partitions as macros). A WNS of 0.0 means that no endpoint fails.
