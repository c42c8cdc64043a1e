Clock tree with early SRAM branches
===================================

The first clock tree was the flow's stock tree on the placed database of
commit 546fd89. It put the eight bank clock pins and the 210 clock gates on
one macro tree and balanced that tree against the registers with long chains
of delay buffers (up to 30 ``sg13g2_buf_16`` in a row). The SRAM clock pins
then arrived after most of the registers around them, and hold repair had to
pad every macro input.

.. code-block:: text

   g_lane[0].bank_inst.memory/A_CLK   slow 3.368  fast 1.631
   registers 6508 slow min 1.744 p10 2.944 median 3.176 p90 3.643 max 3.933
   SRAM clock lead: least at slow -0.332 ns
   SRAM clock lead: least at fast -0.126 ns
   [INFO RSZ-0032] Inserted 953 hold buffers.

The gates also sat far from their registers (the lane 0 unit gate 457 um from
the centre of its 68 sinks), so each gate drove a long wire to its subtree.

Fix
---

``flow/clock_tree.tcl`` now runs before the tree. It places each gate at the
centre of the cells it clocks and takes the SRAM clock pins off their nets.
``flow/sram_clock.tcl`` runs after the tree, before the constraints are read
again. It moves the tree's root buffers beside the ``clk`` pin, hangs the bank
clock pins on a trunk of buffers down the bank block's centre line and the
line buffer pins on one buffer beside their lane's unit gate. The lead is
measured by ``report_sram_clock_lead`` against the earliest register that
launches into a macro or captures from it.

The trial ran on the same placed database (flow variant ``trial``), so that
only the tree differs.

.. list-table::
   :header-rows: 1

   * - Tree
     - Least lead, slow
     - Least lead, fast
     - Setup before repair
     - Hold before repair
     - Hold buffers
     - Setup, hold after repair
   * - Stock
     - -0.332 ns
     - -0.126 ns
     - not recorded
     - -0.649 ns
     - 953
     - +0.01, +0.05 ns
   * - Own, first trial
     - 1.104 ns
     - 0.448 ns
     - -0.82 ns
     - -0.37 ns
     - 319
     - +0.03, +0.04 ns
   * - Own, root at the pin, line buffer branch at the gate
     - 1.107 ns
     - 0.486 ns
     - -0.80 ns
     - -0.50 ns
     - 297
     - +0.03, +0.04 ns

The second trial also moved the line buffer branch from the macro's pins to
the unit gate. In the first, the gate drove the 200 um wire itself and its
output slew was 0.71 ns at the slow corner.

On the current netlist (commits 491eaf4 and e6cc652) the same scripts gave a
least lead of 1.092 ns at slow and 0.506 ns at fast after the tree, with 509
hold buffers, and 1.065 ns and 0.471 ns at global route. The line buffers set
the least lead. The banks lead by 1.83 ns or more.

Open items
----------

The registers' latency is still about 2.8 ns at the slow corner, because the
tree builder balances the registers that sit directly on ``clk`` and on each
unit gate's net against the gated ones with chains of delay buffers. A
shorter tree was not tried. The fast-corner lead of the line buffers (about
0.5 ns) is not a requirement, and their hold at the fast corner is met by
the flow's repair.

Buffer sizes
------------

The tree of the first routed database held 2,508 ``sg13g2_buf_16`` and 155
delay buffers of the same size, although most leaves drive four to eight
flops. On the placed database of commit e6cc652 the tree builder was run
again with other buffer settings (scratch runs, four threads each), and the
vectorless power of the tree was read with ``report_power`` at typical:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers after the tree
     - Hold buffers
     - Setup, hold after repair
     - Least lead, slow
     - Clock power
   * - ``-buf_list`` of buf_4 and buf_8, root buf_16
     - 1,616 buf_16, 893 buf_8, 164 delay buf_16
     - 486
     - +0.08, +0.05 ns
     - 1.264 ns
     - 14.1 mW
   * - the same, ``-no_insertion_delay``
     - 1,583 buf_16, 956 buf_8, no delay buffer
     - 364
     - +0.06, +0.05 ns
     - 0.604 ns
     - 10.4 mW
   * - the same with ``-sink_clustering_buffer`` buf_4
     - 1,383 buf_16, 846 buf_8, 47 buf_4, 186 delay buf_16
     - 502
     - +0.08, +0.04 ns
     - 1.341 ns
     - 14.3 mW

``-tree_buf`` and the root buffer changed nothing: the builder still put
``sg13g2_buf_16`` on its level buffers and delay chains. Without insertion
delay the tree is cheapest, but the line buffers then lead their registers by
only 0.60 ns at slow, under the 0.9 ns that the review derives, so the
balanced tree stays.

``flow/clock_sizing.tcl`` now sets every tree buffer to ``sg13g2_buf_8`` after
the tree and grows to ``sg13g2_buf_16`` only those whose loads see more than
0.15 ns of slew at slow. On the third tree above, a floor of
``sg13g2_buf_4`` spread the register latencies from 0.62 to 1.05 ns (10th to
90th percentile) and left setup at -0.67 ns before repair. A floor of
``sg13g2_buf_8`` kept the spread at 0.75 ns, the median latency fell from
3.27 to 2.99 ns, and setup and hold stood at -0.01 and -0.04 ns before
repair. In the flow on the current netlist it left 2,622 ``sg13g2_buf_8`` and
23 ``sg13g2_buf_16``, and after repair setup +0.01 ns and hold +0.05 ns with
440 hold buffers.
