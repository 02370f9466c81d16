r05 and r06: top placed timing
==============================

After r03 the top missed by 332 ps. Three rounds of RTL changes followed, each
judged on a fresh placement of the top against the same partition views.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS func (ps)
     - WNS bist (ps)
     - TNS func (ns)
   * - 6bc2a8f (r03)
     - start
     - -331.8
     - -331.8
     - -36.6
   * - b5d214f
     - reset, ready and start copies per unit; parser bus register
     - -480.4
     - -480.4
     - -6.26
   * - 9e2762e (r05)
     - near copies of the parser's entry terms, queue every grouped tone, regional reset registers
     - -44.2
     - -49.2
     - -0.19
   * - 1218cee (r06)
     - grouping compares split by bound, lookup slot register
     - -12.2
     - -12.2
     - -0.03

Diagnosis
---------

The top holds about 33,000 cells in a 676 x 336 um outline whose middle is taken
by the partitions, so its units sit in caps and strips hundreds of microns apart.
Every single-cycle path between units then carries a long buffered wire. The
worst r03 paths ran from the one core reset flop in the south strip to the BIST
engines in the caps, and in b5d214f from the parser's end_g in the west cap to
the directory answer near the middle::

  -480.4 u_parser.end_g[3] -> u_parser.entry_in_store   (about 600 ps of buffers)

The fixes keep every far path to a plain register-to-register hop, and move the
logic to the side where its operands are.

Remaining paths in r06::

  -12.2 u_parser.credit_pulse[3] -> u_parser.credits[3][0]
  -10.7 tx_tready -> u_packer.tx_data_q[12]

Weakness
--------

The result is sensitive to the netlist. Variants of the last change placed
between -113 and -283 ps, because any netlist change moves the whole top
placement. The top's placement regions, which would hold units in their caps,
made timing worse in r03 and are off. The margin at r06 is therefore a good
placement rather than a robust one, and it is to be checked again at every
change of the top's RTL.
