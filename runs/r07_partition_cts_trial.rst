r07: clock-tree trial on the partition
======================================

A clock tree was built on the r04 placement (``make cts-csx_part``, commit
27d9f2a) to see what the routing stage will face. The tree stage is not yet part
of CI or of the runs table, and nothing here is judged by sign-off.

The tree was built on M5 wire estimates with a BUFx12 root and a 60 ps skew bound,
then the constraints were read again with the tree built, and setup and hold were
repaired.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - WNS setup (ps)
     - -25.0
     - -0.1
   * - TNS setup (ns)
     - -0.36
     - -0.0001
   * - Worst hold (ps)
     - -41.1
     - -32.2
   * - SLVT share
     - 11.6%
     - 10.9%

Clock latency runs from about 347 to 409 ps, so the setup skew report (with
uncertainty and 17 ps of reconvergence credit) reads 65.9 ps. The raw spread of
62 ps is just over the partition's 60 ps limit.

Hold
----

Hold repair found 508 endpoints and left some of them failing::

  -30.7 rst_n -> rst_q
  -29.2 rd_index[7] -> u_store.rd_index_q[7]
  -28.3 rd_index[8] -> u_store.rd_index_q[8]

The repair tool reported that it could not fix them without giving back setup
slack. These are input-port registers. The partition's input budgets
keep -min at 20 ps. Once the port registers' clock arrives, hold at an input
register needs about 30 ps more than that minimum. A delay cell at each port then
costs the same setup slack that the 149 ps inside the partition must cover.

Next steps for the routing stage:

- derive the input -min from the top's shortest wire and its clock arrival at the
  partition pins;
- give hold repair its margin only at the ports;
- take the SRAM clock pins off the macro tree and hang them on the register
  tree, so that the store's flops and SRAMs are balanced.
