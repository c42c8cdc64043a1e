Port budget reference by corner
===============================

The port budgets in ``constraints/common.sdc`` count from a reference
register that ``at_mean_arrival`` picks, the register whose clock pin lies
nearest the mean clock arrival at the registers. Sign-off reads the
constraints once per corner, so it picks the register nearest the mean at
that corner. The flow reads them with the slow and fast corners loaded in
one session, so it picks the one register that is nearest the mean at both.
This record measures what that difference costs and whether the flow can
give each corner its own reference. It was run on release 1.0's database
(v10, byte for byte v9's) with sign-off's extraction, in scratch OpenROAD
sessions of four threads. Their scripts are not part of the repository.

Result
------

Deviation of each pick from the mean, in ps, on sign-off's extraction. The
single-corner picks are the registers that sign-off's own constraints name,
and the session reproduced sign-off's worst setup (+0.0765 ns) and hold
(+0.0493 ns).

.. list-table::
   :header-rows: 1

   * - Database
     - Clock, corner
     - Own corner's pick
     - Two-corner pick
     - Register in the flow's constraints after the tree
   * - v10
     - ``clk``, slow
     - +0.1
     - +0.8
     - -80.3
   * - v10
     - ``clk``, fast
     - 0.0
     - +0.8
     - -39.1
   * - v10
     - ``ring_clk``, slow
     - +0.4
     - +0.6
     - -103.1
   * - v10
     - ``ring_clk``, fast
     - +0.1
     - -1.8
     - -39.0
   * - v7
     - ``clk``, fast
     - 0.0
     - +2.3
     - +15.4

The registers' arrivals scale almost uniformly between the corners, so the
two-corner pick lies within 2.3 ps of each corner's own pick. That is 2% of
the flow's hold margin (0.1 ns) and 1.5% of its setup margin (0.15 ns).

The flow keeps the two-corner pick. A per-corner reference needs one set of
constraints for each corner in one session. This OpenSTA has modes and
scenes, but once a scene is defined the public commands (``set_mode``,
``read_sdc -mode``) do not change the mode that later commands reach, and
``set_scene`` fails (``invalid command name "set_scene_cmd"``). With the
internal scene switch, the sign-off command's SDC procedures refused the second corner's
constraints (``pix0_sof already has an input delay with a reference pin``),
and neither ``set_input_delay`` nor ``set_clock_latency`` takes a corner.
Each flow stage also loads and writes one constraint file. The change would
gain at most 2.3 ps.

A larger error, left open
-------------------------

The last column shows a larger error with another cause. ``flow/post_cts.tcl``
reads the constraints again before it sizes the tree buffers and moves the
port registers' subtrees and the scan ends, and the register picked then is
written into ``4_cts.sdc``. Every later stage reads that register, which has
drifted from the mean by the time the layout is routed: on the global route
estimate that hold and setup repair use it is 185 ps early at slow and 91 ps
early at fast for ``clk``. The flow therefore sees input setup up to 103 ps
better than sign-off does and output hold 39 ps better at fast, and repairs
input hold more than it needs to. In v7 the register was 15.4 ps late at
fast, which is the sign of the 5 ps input hold miss at a scan input that
``runs/closure.rst`` gives.

Reading the constraints again on a trial global route, before the global
route stage repairs, picked registers 3 to 17 ps from sign-off's mean. In a
scratch run of that stage on v10's ``4_cts.odb`` it needed 189 hold buffers
instead of 219, with the same worst slacks (+0.17 ns setup, +0.10 ns hold),
for about 100 s more. It has not been run through the whole flow and
sign-off, so release 1.1 does not carry it, and sign-off, which picks its own
reference at each corner, is unaffected.

Release 1.2
-----------

Release 1.2 reads the constraints again at the start of the repair after
global routing (``flow/antenna.tcl``), and skips the stock repair of that
stage, which would have run before it. ``make port-reference``
(``flow/port_reference.tcl``), which ``make signoff`` now runs, reads the
reference register that the flow's final constraints name for each clock,
and compares its arrival with the mean over the clock's registers on
sign-off's extraction, one corner a session, as sign-off's constraints
measure both.

.. code-block:: text

   Port reference: clk slow_1p08V_125C reference g_lane[3].lane_inst/rice.length[3]$_DFF_PN0_/CLK at 2.6281 ns, mean 2.6599 ns, -31.8 ps
   Port reference: ring_clk slow_1p08V_125C reference ring_node_inst/req_addr[3]$_DFFE_PN0P_/CLK at 1.4449 ns, mean 1.4408 ns, +4.1 ps
   Port reference: clk fast_1p32V_m40C reference g_lane[3].lane_inst/rice.length[3]$_DFF_PN0_/CLK at 1.0909 ns, mean 1.1110 ns, -20.0 ps
   Port reference: ring_clk fast_1p32V_m40C reference ring_node_inst/req_addr[3]$_DFFE_PN0P_/CLK at 0.5702 ns, mean 0.5626 ns, +7.6 ps

.. list-table:: Distance of the flow's reference register from the mean, sign-off's extraction
   :header-rows: 1

   * - Database
     - ``clk`` slow
     - ``clk`` fast
     - ``ring_clk`` slow
     - ``ring_clk`` fast
   * - v11 (release 1.1), the same script
     - -122.5 ps
     - -58.7 ps
     - -100.0 ps
     - -37.5 ps
   * - v12 (release 1.2)
     - -31.8 ps
     - -20.0 ps
     - +4.1 ps
     - +7.6 ps

The pick is no longer the tree stage's, and the tree itself changed in 1.2,
so the two rows differ in both. The remaining 31.8 ps is what detailed
routing, decap and extraction moved after global routing.
