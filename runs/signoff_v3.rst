Second sign-off: checked ring, idle lane gate, new grid and tree
================================================================

This run takes the RTL after the second review and the idle power fix
(commits e4f12fb to f5b3ff6, RTL changes in ``runs/rtl_freeze.rst``) through
the whole flow again from synthesis, with the power grid fixed in
``flow/pdn.tcl`` and the clock tree of smaller buffers
(``runs/clock_tree.rst``). The flow ran on eight threads in ``build/flow``.
The block is flat, so the timing below is the block's flat timing.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - placement
     - +0.44
     - not read
     - 1,583,445 um2, 53%
   * - clock tree, after repair
     - +0.01
     - +0.05
     - 440 hold buffers; SRAM clock lead 1.144 ns at slow, 0.511 ns at fast
   * - global route, after repair
     - -0.14
     - not read
     - no overflow; 160 hold buffers
   * - detailed route
     - --
     - --
     - 0 violations, 0 antenna violations, 35 minutes
   * - final report (extracted)
     - -0.948
     - -0.157 slow, -0.105 fast
     - 1,663,090 um2, 56%

Sign-off on the database before the ECO
---------------------------------------

``signoff run ... --only`` with every layout and timing check except drc and
lvs ran on the routed database before the ECO (``build/signoff/base-v3``).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failing item
   * - grid, ir
     - pass
     - the strap pair on the bank block's centre line reaches every VSS pin
   * - slack
     - fail
     - setup -0.948 ns at slow, ``unit_enable`` of lane 3 into rate
       control; hold -0.157 ns at slow, -0.037 ns at fast (``pix0_valid``
       into the input register, which now runs on the free clock)
   * - clocks
     - fail
     - port skew 0.855 ns at slow at the scan_out ports, whose chain tails
       sit deep in the gated contexts of lane 1; clock slew 224.7 ps at
       typical at 25 pins
   * - electrical
     - fail
     - 16 scan ports meet logic with no buffer of their own; a few slew and
       capacitance misses
   * - power
     - pass
     - 50.56 mW for the workload, of which the macros 13.88 mW

The worst setup path shows the cause: the lane's ``unit_enable`` flop drives
0.24 pF across the block to rate control with a 1.5 ns edge, and the flow's
hold repair had put two delay cells on the same path.

.. code-block:: text

   g_lane[3].lane_inst/unit_enable$_DFF_PN0_/Q   fanout 8  0.24 pF  slew 1.53  delay 1.39   4.98 ^
   g_lane[3].lane_inst/_12917_/Y (nand2_1)        0.11 pF  slew 1.19  delay 1.66   6.65 v
   ...
   rate_control_inst/hold16383/X (dlygate4sd3_1)                      delay 0.64  11.96 ^
   rate_control_inst/hold16384/X (dlygate4sd3_1)                      delay 0.64  12.66 v
   rate_control_inst/g_lane[3].hold_q$_DFFE_PN0P_/D                               12.77   slack -0.95
