Karri-CMP integration guide
===========================

Karri-CMP is a flat hard block, ``karri_cmp``, of 2,207.52 x 1,379.70 um on
IHP SG13G2. It is routed on Metal1 to TopMetal1 and leaves TopMetal2 to the
chip. The imager back-end ASIC carries two instances, one for each sensor
half. Each takes four pixel lanes from the calibration block and sends one
64-bit packet stream to the optical link, and the two instances share the
register ring, the ring of the first feeding the second. This guide gives
what you need to place, connect, clock, reset, test and time the block from
its hand-off views. The behaviour at the ports is in the Karri-CMP
specification and the Karri-CMP interface guide, and is not repeated here.

Hand-off views
--------------

``make views VIEW_SOURCE=<results folder>`` builds every view from the routed
database ``6_final.odb`` in that folder and writes it to ``build/views/``.
None of them is kept in the repository. ``make read-views`` then reads them
back as described in `Reading the views back`_.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``karri_cmp.gds``
     - Layout, a copy of the flow's final GDS, with the layouts of the
       standard cells and of the eight SRAM macros merged in and the fill
       cells placed. It holds no metal density fill.
   * - ``karri_cmp.lef``
     - Abstract: outline, signal pins, the TopMetal1 straps as the supply
       pins, and an obstruction over the whole outline on Metal1 to TopMetal1.
   * - ``karri_cmp_slow.lib``, ``karri_cmp_fast.lib``
     - Timing models at slow_1p08V_125C and at fast_1p32V_m40C, each written
       in a session that loaded only its own corner. The fast model uses the
       kit's fast_1p32V_m55C views of the SRAMs, the kit's nearest fast
       corner for them.
   * - ``karri_cmp.v``
     - Netlist for timing and simulation, without the fill cells.
   * - ``karri_cmp_supply.v``
     - The same netlist with ``VDD`` and ``VSS`` ports and every cell's
       supply pins connected, for your LVS.
   * - ``karri_cmp_slow.spef``, ``karri_cmp_fast.spef``
     - Parasitics extracted with the kit's rules, with the capacitance
       scaled by 1.12 for maximum RC and 0.88 for minimum RC.
   * - ``sdc/karri_cmp_func.sdc``, ``sdc/karri_cmp_func-140.sdc``,
       ``sdc/karri_cmp_shift.sdc``, ``sdc/karri_cmp_capture.sdc``
     - Constraints of each mode as they resolve on the routed database,
       standing alone, with the reason for every exception as a comment.
   * - ``karri_cmp_pins.csv``
     - Every pin with its direction, edge, layer, centre (x, y in um) and
       place along its edge.
   * - ``karri_cmp_power.csv``
     - Power of the three workloads, collected from the sign-off power runs
       by ``scripts/power_table.py``. It is written only when those runs
       exist, and ``make views-power`` writes it on its own afterwards.

The constraint files are written by running each mode's constraints in
``constraints/`` on the database with both corners' parasitics and propagated
clocks, and writing what the timer holds after every command under the
comments that stand above that command. Each file's header gives the worst
slack that the writing session found, so you can see at once whether your own
reading agrees.

Instantiating the block
-----------------------

Place the block so that its north edge faces the data spine: in R0 with the
spine above the block, or in MX with the spine below it. Both keep lane 0 in
the west and the stream in the east, as the spine expects. MY and R180 would
reverse the order of the lanes along the spine.

The abstract blocks every layer from Metal1 to TopMetal1 over the whole
outline, so your router reaches the signal pins only at the north and west
edges and crosses the block only on TopMetal2. The east and south edges have
no pins.

Inside the block nothing is left for you to keep clear. The standard-cell
rows stop 11.52 um from the east and west edges and 11.34 um from the north
and south edges. Each SRAM has a halo of 10 um in which the rows are cut, and
a soft placement blockage keeps the 80 um gap between the two upper banks
free for wires and buffers. Note that the Metal5 supply straps of the block
run out to the east and west edges, and the TopMetal1 straps to the north and
south edges, so keep your own metal on those layers at least the kit's
spacing away from the outline.

Pins
----

The north edge carries the pixel lanes, the core clock and the stream in the
order of the data spine, on Metal2. Each pin is 0.2 um wide and 0.8 um deep.
The west edge carries the resets, the ring and scan on Metal3, 0.8 um deep
and 0.2 um wide. The tables give the groups along each edge. The exact
centre of every pin is in ``karri_cmp_pins.csv``, where the order counts from
west to east on the north edge and from north to south on the west edge. The
supply straps follow as rows whose edge is ``area``, counted from west to
east.

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 12 48 20 20

   * - Order
     - Pins
     - x of the first and last pin (um)
     - Pitch (um)
   * - 1 to 21
     - ``pix0_valid``, ``pix0_sof``, ``pix0_class[2:0]``, ``pix0_data[15:0]``
     - 31.68 to 431.52
     - 20
   * - 22 to 42
     - the same for lane 1
     - 471.84 to 871.68
     - 20
   * - 43
     - ``clk``
     - 891.84
     - --
   * - 44 to 64
     - the same for lane 2
     - 912.00 to 1,311.84
     - 20
   * - 65 to 85
     - the same for lane 3
     - 1,352.16 to 1,752.00
     - 20
   * - 86 to 152
     - ``out_valid``, ``out_last``, ``out_data[63:0]``, ``out_ready``
     - 1,785.12 to 2,183.04
     - about 6

.. list-table:: West edge, north to south
   :header-rows: 1
   :widths: 12 48 20 20

   * - Order
     - Pins
     - y of the first and last pin (um)
     - Pitch (um)
   * - 1 to 7
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_in``, ``ring_out``,
       ``scan_en``, ``test_mode``
     - 814.80 to 689.64
     - about 21
   * - 8 to 39
     - ``scan_in[k]`` and ``scan_out[k]`` in turn, k = 0 to 15
     - 668.64 to 21.84
     - about 21

Within a lane the bits of ``pixN_class`` and ``pixN_data`` run from the most
significant bit in the west to bit 0 in the east, and so do the bits of
``out_data``.

Supply
------

The block's supply pins are its TopMetal1 straps: 58 straps, 3.0 um wide, at
a pitch of 37.8 um between neighbours, alternating ``VSS`` and ``VDD`` from
``VSS`` at x = 41.34 um in the west to ``VDD`` at x = 2,195.94 um in the
east. Every strap runs the full height of the block. Connect every strap to
your TopMetal2 grid, which crosses the block freely, through TopVia2. The
SRAM array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block, so
the block has one supply pair.

The static IR drop of the block itself, from its TopMetal1 pins down to the
cells, is given below from sign-off's ``ir`` check (workload activity,
typical corner). It assumes that every strap is held at the supply along
its length. The drops of the levels add, so the chip's grid down to the
straps may drop at most the rest of the specification's 3% per rail.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - Release 1.0 (%)
     - Release 1.1 (%)
     - Left to the chip in 1.1 (%)
   * - ``VDD``
     - 0.21
     - 0.22
     - 2.78
   * - ``VSS``
     - 1.64
     - 0.16
     - 2.84

Release 1.0's ``VSS`` figure came from one row, the first above the line
buffers, whose ``VSS`` rail had lost 20 of its 29 via stacks to the SRAM
grid's halo, so that 1,120 um of it reached TopMetal1 through one stack.
Release 1.1 gives the SRAM grid a 5 um halo, and every rail point now lies
within 67.6 um of Metal1 of a via stack (``doc/floorplan.rst``).

The block holds 2.34 nF of decap between ``VDD`` and ``VSS`` in 70,484
``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells, placed before detailed
routing where the grid's analysis found the largest drop. The figure is the
cells' gate capacitance from the kit's typical SPICE models at 1.2 V, and the
n-well junctions and the rails come on top. Their leakage is 52 uW at
typical. Release 1.0 had none. The free row space left is about 284,000 um2
of fill cells.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source at the chip
     - func
     - shift
     - capture
   * - ``clk``
     - north edge, 891.84 um
     - the chip's pixel clock, on which the calibration block sends and the
       link receives
     - 8.333 ns (120 MHz), or 7.143 ns (140 MHz) in the faster grade
     - 40 ns
     - 40 ns
   * - ``ring_clk``
     - west edge, 772.80 um
     - the host's ring clock
     - 50 ns (20 MHz)
     - 40 ns
     - 40 ns

The block is signed off in two speed grades on the same layout, which
differ only in the period of ``clk`` in the func mode. Use the constraints
of the grade that you run (table below). The timing models serve both
grades, because their arcs do not depend on the period.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` in func
     - Sign-off configuration
     - Constraints of the func mode
   * - 120 MHz
     - 8.333 ns
     - ``karri_cmp``
     - ``constraints/func.sdc``, as a view ``sdc/karri_cmp_func.sdc``
   * - 140 MHz
     - 7.143 ns
     - ``karri_cmp-140`` (``-D grade=-140``)
     - ``constraints/func-140.sdc``, as a view ``sdc/karri_cmp_func-140.sdc``

The two clocks are asynchronous in every mode, and the block needs no phase
relation between them. Uncertainty in the block's own constraints is 0.25 ns
for setup and 0.05 ns for hold.

The port budgets of the specification count from the mean arrival of the
clock at the block's registers, not from the clock pin. An input delay of
3.75 ns on ``pix*`` means that the pixel must be at the pin no later than
3.75 ns after the clock edge has reached the block's registers on average,
and the hold budget of 0 ns means that it may change at that moment. The
same holds for the outputs and for ``ring_clk``. The insertion delay from the
pin to that mean arrival is in the table. Balance your tree so that ``clk``
reaches the block's registers together with the registers of the
calibration block and the link, that is, drive the block's ``clk`` pin
earlier than your own leaf pins by the insertion delay.

.. list-table:: Insertion delay, pin to the mean arrival at the registers
   :header-rows: 1

   * - Clock
     - slow (ns)
     - fast (ns)
   * - ``clk``
     - 3.07
     - 1.27
   * - ``ring_clk``
     - 1.31
     - 0.57

Because the registers see the clock that much later than the pin, the
timing models ask for hold times well after the ``clk`` edge at the pin and
allow setup times below zero. On the pixel inputs the slow model asks for
1.5 to 2.5 ns of hold and allows setup times of -2.1 to -0.7 ns, and
``out_ready`` needs 2.4 ns of hold. At the fast corner the pixel hold times
are 0.7 to 1.1 ns.

The timing models already hold the insertion delay. Each input's setup and
hold arc and each output's clock-to-output arc counts from the edge at the
clock pin, so a top level that reads the Liberty view needs no latency of its
own for the block. The models carry no on-chip variation and no clock
uncertainty, so apply your own at the top level. The setup and hold arcs are
single values, and the clock-to-output arcs are tables over the output load.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously, and released through a two-flop
synchronizer in their own domain. They need no order between them for the
block's sake, but the ring answers every access with status 3 (core in
reset) while it sees the core in reset, so release ``rst_n`` first, or both
together, and then bring up the ring.

* After ``rst_n`` rises, the core leaves reset at the second rising edge of
  ``clk`` and acts from the third. Pixels before that are ignored, and
  ``out_valid`` stays low. Every lane comes back disabled, so the host must
  write ``CTRL`` before any pixel is coded.
* After ``ring_rst_n`` rises, the ring node leaves reset at the second rising
  edge of ``ring_clk`` and samples ``ring_in`` from the third. It then arms
  after 64 consecutive low samples of ``ring_in``, and keeps ``ring_out`` low
  until then. With both instances in one ring, the host must keep its ring
  output low for at least 71 ``ring_clk`` cycles after it releases the ring
  resets, which is 70 plus one for the node ahead of the last.

A reset of one domain alone is allowed in operation.

* A core reset alone clears the lanes, the banks, the output FIFO and every
  configuration register. A packet that is on the stream is cut: ``out_valid``
  falls without a transfer, and the link must drop the partial packet. The
  ring keeps running, frames for the other instance pass unchanged, and an
  access to this instance is answered with status 3 and never executed, even
  after the reset.
* A ring reset alone clears only the ring node's frame logic. ``ring_out`` is
  low and ``ring_in`` is ignored meanwhile, and the core keeps coding and
  sending. An access that this node had already issued still completes in the
  core, but the frame that carried it is cut, so its status is lost. Read the
  register back to learn whether a write took effect. Note that a ring reset
  of the first instance also cuts every frame on its way to the second.

In test mode (``test_mode`` high) each reset follows its pin directly,
without the synchronizer.

Register ring
-------------

Connect the host's ring output to ``ring_in`` of the first instance, its
``ring_out`` to ``ring_in`` of the second, and the second's ``ring_out`` back
to the host. Each node delays the line by one ``ring_clk`` cycle and
decrements the hop count, and the node that receives a hop count of 0
executes the access. The host therefore sends hop count 0 for the first
instance and 1 for the second, and gets the frame back two cycles later with
the hop count lowered by two. The frame format is in the Karri-CMP
specification, section Register ring.

The link between the two instances runs from one register to one register
on ``ring_clk``. All figures in the table count from the ``ring_clk`` edge at
the block's pin. The clock-to-output and the input requirements come from the
timing models, and the earliest change of ``ring_out`` from the routed
database, because the model holds only the latest.

Setup is easy: at the slow corner the link needs 2.95 ns plus 1.17 ns of the
50 ns period, before your wire and skew. Hold sets the limit. The second
instance's ``ring_in`` must not change until 0.52 ns (slow) or 0.23 ns (fast)
after ``ring_clk`` reaches its pin, and the first instance's ``ring_out``
changes 2.70 ns (slow) or 1.07 ns (fast) after ``ring_clk`` reaches its own
pin. So ``ring_clk`` may reach the second instance's pin later than the
first's by at most 2.17 ns at slow and 0.84 ns at fast, less your own hold
uncertainty and on-chip variation. Route ``ring_clk`` to both instances from
one point, or run it against the direction of the ring data, so that the
second instance sees it first.

.. list-table:: Ring link between the two instances
   :header-rows: 1

   * - Figure
     - slow (ns)
     - fast (ns)
   * - ``ring_out`` clock to output, latest, at 20 fF
     - 2.95
     - 1.17
   * - ``ring_out`` clock to output, earliest
     - 2.70
     - 1.07
   * - ``ring_in`` setup requirement
     - 1.17
     - 0.40
   * - ``ring_in`` hold requirement
     - 0.52
     - 0.23

Scan
----

Every flop of the block is a scan flop on one of 16 chains. A chain stays in
one clock domain, so no chain needs a lockup latch, and the two domains can
shift together.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - ``scan_in[0]`` to ``scan_in[14]``, out on the same index of
       ``scan_out``
     - ``clk``
     - 456 or 457 (15 chains, 6,853 flops)
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``ring_clk``
     - 78

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - 8.333 ns (7.143 ns in the 140 MHz grade) and 50 ns
   * - shift
     - 1
     - 1
     - 40 ns on both
   * - capture
     - 0
     - 1
     - 40 ns on both

``scan_en`` selects the scan input of every flop and is also the test enable
of every clock gate, so every gate is open while you shift. ``test_mode``
makes each reset follow its pin. Tie both low in the mission mode. The scan
ports are budgeted at a fifth of their clock's period on each side of the
block (8 ns at 40 ns), and ``scan_out`` is timed with a load of 20 fF. The
chain lengths above are those of the released database. The flow fixes
them when it stitches the chains at global placement, and they were read
from a rebuild of release 1.2 to that stage (``runs/runs.rst``). ``make
read-views`` prints them from the netlist view.

``scan_out`` is tied low in the RTL, but after scan insertion each
``scan_out[k]`` is driven by the last flop of its chain, which is a
functional flop. The pin therefore switches at its clock's rate in every
mode, the func mode included. Budget these pins at the top level, and share
them with another function only while ``test_mode`` is high.

The SRAM macros have no BIST access from outside. Their BIST inputs are tied
off inside the block and ``A_DLY`` and ``B_DLY`` are tied to 1, as the SRAM
datasheet requires, so the block has no BIST port for you to connect.

Timing at the top level
-----------------------

Read ``karri_cmp.lef`` and the Liberty view of each corner, and time the
block as one cell. The timing models hold the functional mode. For the test
modes, and for a flat check across the boundary, read ``karri_cmp.v`` with
the SPEF of the corner and the mode's SDC from ``build/views/sdc/``, which
need no file of the project. The port budgets that the block's sign-off assumes
are in the Karri-CMP specification, section Interface timing and electrical
assumptions, with the drivers and loads.

Power
-----

The table gives the power of the three workloads at the typical corner, from
one ``signoff run --only power`` of each workload on the release 1.2 routed
database (v12), which ``make views-power`` collects into
``karri_cmp_power.csv``. The Karri-CMP specification, section Power
workloads, defines each workload and the window over which its activity is
averaged: the whole run for full and partial load, and the 16,000-cycle idle
spell alone for idle. Standard-cell power is the total less the macros. The
macros' power, and therefore the totals, rest on the typical Liberty model
of the SRAMs and are estimates. The ratios are the specification's targets,
taken on standard-cell power.

.. list-table:: Power of the three workloads, release 1.2 (make signoff v12)
   :header-rows: 1

   * - Workload
     - Total (mW, estimate)
     - Macros (mW, estimate)
     - Standard cells (mW)
     - Share of full load
     - Limit
   * - full load (``+test=workload``)
     - 43.58
     - 14.60
     - 28.977
     - 100%
     - --
   * - idle (``+test=idle``)
     - 1.27
     - 0.00
     - 1.270
     - 4.4%
     - 15%, met
   * - partial load, lanes 0 and 1 (``+test=partial``)
     - 21.95
     - 6.75
     - 15.201
     - 52.5%
     - 58%, met

Release 1.2 rebuilt the core clock's tree (the clock plan in the floorplan
document, ``runs/clock_power.rst``). At full load the clock network draws
9.69 mW, against 22.68 mW in release 1.1, the registers 16.10 mW and the
logic 3.19 mW. Release 1.1 gave 42.238, 2.983 and 22.551 mW of
standard-cell power for the three workloads (7.1% and 53.4%), and release
1.0 42.18, 6.28 and 22.51 mW. The decap cells add their leakage, 54 uW at
typical, to every workload.

The block's ``clk`` pin drives two buffers beside it, the first of the
core clock's trunk and the first of the bank clock trunk. The mean arrival
at the core registers is 2.66 ns at slow and 1.11 ns at fast (sign-off,
v12), against 3.24 and 1.39 ns in release 1.1, and the timing views carry
it.

Reading the views back
----------------------

``make read-views`` reads each view once with the tool that a top level
would use, and prints what it compared. It is a reading for the record, not
a test suite, and it repeats no sign-off check. The table and the excerpt
below are from ``make read-views`` on the views that ``make signoff`` built
from the signed-off v11 database (fresh clone of commit e8f0ab6). It found
51,556 instances with 8 macros (the database's 162,913 less its 111,357
fill and decap cells), 191 ports, 249 pin table rows matching the LEF's 249 pin shapes,
chains of 456 or 457 flops and the ring chain of 78, the supply netlist with
no pin unconnected, the timing models within 0.088 ns (slow) and 0.037 ns
(fast) of the database at the ports, each mode's SDC giving the writing
session's slack at both corners, and no shape on TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Reading
     - Compared
     - Found
   * - Abstract and netlist in OpenROAD (``read_lef``, ``read_verilog``,
       ``link_design``)
     - instances and ports of the linked netlist against the database, and
       the LEF outline against the die
     - 51,556 instances with 8 macros, which is the database's 162,913 less
       its 111,357 fill and decap cells, and 191 ports (193 with the
       supplies). Both outlines are 2,207.52 x 1,379.70 um.
   * - Abstract's layers
     - pin shapes and obstructions by layer
     - pins on Metal2 (152), Metal3 (39) and TopMetal1 (58 straps), one
       obstruction on each of Metal1 to TopMetal1, nothing on TopMetal2
   * - Pin table against the LEF
     - every pin shape by name, layer and centre
     - 249 rows and 249 shapes, none found in only one. In a copy of the
       table with ``pix0_valid`` moved by one site (a reading of the v3
       views), the reading listed that pin in both places.
   * - Supply netlist in OpenROAD
     - every cell's supply pins
     - 51,564 pins on ``VDD`` (the SRAMs have two each), 51,556 on ``VSS``,
       none open
   * - Scan chains in the netlist
     - flops from each ``scan_in`` to its ``scan_out``, through buffers
     - 456 or 457 on chains 0 to 14, 78 on chain 15, each ending on its own
       ``scan_out``
   * - Timing models against the database, at each corner with its own SPEF
     - slack of five inputs (setup and hold) and five outputs, with no
       derate, uncertainty or driver, on a top level of one instance and on
       the database itself
     - setup and hold equal within 1 ps, the model's clock-to-output later
       by 0.087 to 0.088 ns at slow (0.043 ns at ``ring_out``) and 0.036 to
       0.037 ns at fast
   * - Each mode's SDC on the netlist and both SPEFs alone, in OpenROAD
     - worst setup and hold slack at both corners against the writing
       session
     - all twelve figures equal
   * - GDS in KLayout
     - outline, SRAM layouts, fill and TopMetal2
     - outline as the LEF, each SRAM master placed four times with its
       layout, no shape on a fill layer or on TopMetal2

.. code-block:: text

   Views: 583 statements in .../build/views/sdc/karri_cmp_func.sdc, setup 0.048 ns at slow,
     hold 0.091 ns at slow, setup 3.107 ns at fast, hold 0.021 ns at fast
   Read: clk mean arrival at the registers 3.182 ns at slow
   Read: ring_clk mean arrival at the registers 1.306 ns at slow
   Read: ring_out earliest change 2.509 ns after the clock edge at the pin, slow
   Read: slack at the block's ports, slow corner: database, timing model, difference, and the model's arc (ns)
     pix0_data[0]   setup     9.896    9.896  -0.000   setup -1.563
     pix0_data[0]   hold     -1.718   -1.718  -0.000   hold 1.718
     out_ready      setup     8.067    8.067  -0.000   setup 0.266
     out_ready      hold     -1.951   -1.951  +0.000   hold 1.951
     ring_in        setup    48.606   48.606  -0.000   setup 1.394
     ring_in        hold     -0.466   -0.466  +0.000   hold 0.466
     out_data[0]    output    4.197    4.110  -0.087   clock to output 4.223
     out_valid      output    3.946    3.859  -0.087   clock to output 4.474
     ring_out       output   47.409   47.366  -0.043   clock to output 2.634
   Read: largest difference at slow 0.088 ns
   Read: largest difference at fast 0.037 ns
   Read: netlist 51556 instances (8 macros), 191 ports
   Read: database 162913 instances, 111357 of them fill cells, 193 ports with the two supplies
   Read: pin table 249 rows, LEF 249 pin shapes, 0 found in one and not the other
   Read: supply netlist 51556 instances, 193 ports, supply pins on nets: VDD 51564 VSS 51556, unconnected: 0
   Read: func constraints on the netlist, worst slack against the writing session (ns)
     slow  setup    0.048    0.048
     slow  hold     0.091    0.091
     fast  setup    3.107    3.107
     fast  hold     0.021    0.021
   Read: GDS fill shapes by layer: Activ 0, GatPoly 0, Metal1 0, Metal2 0, Metal3 0, Metal4 0, Metal5 0, TopMetal1 0, TopMetal2 0
   Read: GDS TopMetal2 shapes: 0

The model's clock-to-output is later than the database's by 0.087 to
0.088 ns at every core output read (0.043 ns at ``ring_out``), so it errs on
the safe side for setup and is not used for hold. The abstract gives the supply pins exactly as the straps are drawn.
The database also gives the supplies a 0.2 um pin on Metal5 wherever a
Metal5 strap meets the east or west edge (113 counted in the v3 database,
not counted again). The abstract leaves
these out, since they lie under its obstruction and the chip connects on
TopMetal1, but the GDS still carries a ``VDD`` and a ``VSS`` label on Metal5.

The power table was written by ``make views-power`` within ``make
signoff``, from the three power runs on the same database, and names it.
The following were not read. The models were read at ten
ports, not at every port. The GDS was not compared shape by
shape with the database, and no LVS or DRC was run on it here, because
sign-off does both.

Open items
----------

Release 1.3 signs off both grades on one database, v15 (``make signoff``
on a fresh clone of commit 26f0a7d, SIGNOFF PASS at ``karri_cmp`` and at
``karri_cmp-140``). The views to integrate are those that ``make signoff``
writes from it into ``build/views/``, with one SDC per mode, the 140 MHz
grade's func mode among them. ``make read-views`` in that run read every view back
with status 0. The power section gives v12's figures, and the readings of
the views back, the supply and pin figures and the decap and IR tables
elsewhere in this guide were taken on release 1.1's v11 database and were
not repeated on v12 or v15. The outline, pins, macros and grid are the same
in all three; the RTL changed at release 1.3 without moving a register
(``runs/rtl_freeze.rst``). Points to know, none of them a miss:

- Setup slack is +1.508 ns at slow at 120 MHz and +0.318 ns at 140 MHz, and
  hold slack +0.044 ns at fast (lane 3's ``input_stage.sof`` into its
  framer), all read on the block alone with sign-off's extraction (v15);
  flat timing at the top was not run here.
- The block's decap (2.44 nF in 73,287 cells in v12, 2.34 nF in 70,484 in
  v11) is the gate capacitance of its decap cells; the dynamic droop of the
  supply was not simulated. Static IR drop on v12 is 0.13% on ``VDD`` and
  0.12% on ``VSS``.
- The models' clock-to-output is later than the database's (see `Reading
  the views back`_): take hold at the outputs from the fast model only as a
  bound.
- The SRAMs' power, and so the totals in the power table, rest on the
  kit's typical SRAM model and are estimates.
