Floorplan and clock plan
========================

Karri-CMP is placed as one flat block. The pixel lanes and the output stream
enter along the north edge in the order of the ASIC's data spine, each lane's
front end sits under its own pins, and its line buffer sits directly below it
with its pins up. The four output banks form a block of two rows that face one
another across a channel, so that every bank pin faces logic. The merger,
the bank registers and the descriptor FIFOs sit in that channel. The ring
node, the configuration registers and the reset synchronizers sit west of the
bank block beside their pins, and the output FIFO sits in the north-east
corner under the stream pins.

.. code-block:: text

    north edge: pix0 | pix1 | clk | pix2 | pix3 | out_* and out_ready
   +-----------------------------------------------------------------------+
   | lane 0        | lane 1        | lane 2        | lane 3        | output |
   | [LB0 pins up] | [LB1 pins up] | [LB2 pins up] | [LB3 pins up] | FIFO,  |
   | ring,  [bank0 pins down]    channel    [bank3 pins down]      | rate   |
   | config,     merger, bank registers, descriptor FIFOs          | control|
   | resets [bank1 pins up]                 [bank2 pins up]        |        |
   +-----------------------------------------------------------------------+
    west edge: rst_n, ring_*, scan_*

Every figure below is derived by the flow scripts from the netlist and the
macro views, so you can repeat the derivation with ``make -f flow/flow.mk
outline`` after an RTL change. The scripts find the macros by their master
names and take each macro's lane from its instance name.

Outline
-------

The core area is the standard-cell area of the scan-inserted netlist plus the
eight macros, divided by the starting utilization of 52%. The die is a
rectangle whose north edge is 1.6 times its depth, and the core is inset by
24 sites (11.52 um) on the east and west and by three rows (11.34 um) on the
north and south. The inset leaves room for the pins and keeps the first row
clear of them. The depth is rounded to whole rows and the width to whole
sites.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after scan replacement
     - 706,968 um2
   * - Macros (4 x 419.95 x 136.97, 4 x 685.49 x 219.77)
     - 832,683 um2
   * - Core area at 52%
     - 2,960,867 um2
   * - Die
     - 2,207.52 x 1,379.70 um
   * - Core
     - 2,184.48 x 1,357.02 um, from (11.52, 11.34)
   * - Starting utilization after rounding
     - 51.94%

The outline is set in ``flow/config.mk`` (``DIE_AREA``, ``CORE_AREA``) and is
fixed at RTL freeze. ``scripts/check_floorplan.tcl`` fails when the floorplan
after scan replacement lies more than one point away from 52%, so an RTL change
that moves the cell area shows up at the next run.

Macros
------

Both SRAM kinds carry every signal pin on one long edge on Metal2 (the south
edge in R0), and obstruct Metal1 to Metal4. Signals that cross a macro
therefore use Metal5 and TopMetal1. Each macro is kept clear of standard cells
for 10 um on every side by cutting the rows around it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Pins face
     - Position
   * - Line buffer of lane N
     - MX
     - north, to the lane
     - x = 11.52 + N x 440.16 + 10, lower edge 20 um above the upper bank row
   * - Bank 0 and bank 3 (upper row)
     - R0
     - south, to the channel
     - west and east of the 80 um gap, lower edge at 605.33 um
   * - Bank 1 and bank 2 (lower row)
     - MX
     - north, to the channel
     - under bank 0 and bank 3, on the south core edge

The lane pitch is one line buffer and its two halos, 439.95 um, rounded up to
440.16 um on the site grid, so that the four lane columns take 1,760.64 um and
the stream column east of them 417.6 um. The bank block is two banks and a gap
of 80 um wide (1,450.98 um), centred on the boundary between lanes 1 and 2
and on the ``clk`` pin. The gap leaves 60 um between the halos, through which
lanes 1 and 2 reach their banks in the lower row. A soft placement blockage
over the gap keeps it for wires and buffers. Lanes 0 and 3 drop straight onto
their banks in the upper row.

Vertically, the lower bank row stands on the south core edge, because no pin
lies on its south side. The height left over by the macros and their halos
(750.51 um) is split evenly between the channel and the north band, giving a
channel of 374.22 um and a north band of about 376 um above the line buffers.
The west column beside the bank block is 145 um wide and the east column
569 um, both without the halos.

Pins
----

The pins are placed by ``flow/pins.tcl`` at fixed positions, so the
placer does not move them. The north pins are on Metal2 and the west pins on
Metal3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Span
   * - North
     - ``pix0_valid``, ``pix0_sof``, ``pix0_class[2:0]``, ``pix0_data[15:0]``
     - lane 0 column, every 20 um
   * - North
     - the same for lane 1
     - lane 1 column
   * - North
     - ``clk``
     - on the boundary between lanes 1 and 2
   * - North
     - the same for lanes 2 and 3
     - their columns
   * - North
     - ``out_valid``, ``out_last``, ``out_data[63:0]``, ``out_ready``
     - stream column, east of lane 3
   * - West, north to south
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_in``, ``ring_out``,
       ``scan_en``, ``test_mode``, then ``scan_in[k]`` and ``scan_out[k]`` for
       k = 0 to 15
     - beside the bank block, from the south core edge to the top of the
       upper bank row

Placement by unit
-----------------

.. figure:: ../runs/images/karri_cmp_units.png
   :alt: Placed standard cells coloured by unit, with the SRAM macros and the north and west pins

   Standard cells of the placed database (``3_place.odb``) of the v11 flow
   run at commit e8f0ab6, coloured by the unit in their instance names.

Each lane's input stage, quantizer and predictor sit in the north band under
the lane's own pins, and its packer and descriptor FIFO sit beside its bank,
so every lane runs from the north edge down to its bank as the data flows. The
stream FIFO sits under the stream pins, and the merger sits mostly in the bank
channel. Rate control is moved after global placement onto the bank block's
centre line (``flow/unit_place.tcl``), where it lands at the top of the
channel between the bank rows. The ring node and the configuration registers are
placed in the north band under the ``clk`` pin rather than in the west column,
and the context stores of lanes 2 and 3 spread into the east column. The grey
cells are mostly buffers added by placement repair, and no clock tree buffers
appear because the tree is built after placement.

You can draw the picture again with ``make picture-units``,
and ``PICTURE_UNITS_ODB`` selects another database.

Power grid
----------

The grid is built by ``flow/pdn.tcl``. Nothing is drawn on TopMetal2, which
belongs to the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Use
   * - Metal1
     - horizontal
     - 0.44 um
     - every row
     - cell rails
   * - Metal5
     - horizontal
     - 2.0 um
     - 45.36 um, offset 9.45 um
     - core straps, midway between two rails
   * - Metal5
     - horizontal
     - 2.0 um
     - 20 um from each macro's own edge
     - SRAM grid over every macro and a 5 um halo
   * - TopMetal1
     - vertical
     - 3.0 um
     - 75.6 um, one pair centred on the bank block's centre line
     - core straps and the block's VDD and VSS pins

The rails connect to TopMetal1 through via stacks at every crossing. The rows
between the two banks of each row are only 60 um long, so the TopMetal1 pitch
is laid out from the bank block's centre line: one VSS strap lies 18.9 um west
of it and one VDD strap 18.9 um east, and both cross those rows. With the
straps laid out from the core's edge instead (offset 18.9 um), the VSS strap
missed the rows between the banks, and the cells there had no VSS. The core
Metal5 straps lie midway between two rails because a strap that covers a rail
of the other supply blocks that rail's via stack. The SRAM grid joins each
macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to Metal5 and then to
TopMetal1. Its 20 um pitch is laid out from the macro's edge, so that the
``VDDARRAY!`` pins, which cover only the upper 83 um (256x16) or 166 um
(512x32) of a macro, are crossed several times whatever the macro's position.

The SRAM grid's halo is 5 um, half the placement halo of 10 um. pdngen
leaves out every core via stack that reaches into a macro grid's halo, and a
stack's TopVia1 pad reaches 0.63 um below the centre of its rail. With the
grid's halo at 10 um, the first row above the line buffers had its ``VSS``
rail 0.23 um outside the halo. Twenty of the rail's 29 via stacks were left
out, and over the line buffers it reached TopMetal1 only at x = 721.74,
1,175.34 and 1,326.54 um. The cells on the 1,120 um from the west core edge
to x = 1,133 um drew their ``VSS`` current along Metal1 into the one stack
at x = 721.74 um (0.44 mA), and this row held the whole ``VSS`` drop of
release 1.0 (19.7 mV, 1.64%, against 0.21% on ``VDD``). The ``VDD`` rail of that row lies 3.78 um higher and kept its
stacks. With the 5 um halo the grid gains exactly those via stacks and
nothing else changes.

``make rail-reach`` measures, on each ``VDD`` and ``VSS`` rail, how far a
point of the rail lies along Metal1 from its nearest via stack, and fails
above one strap pitch of 75.6 um. Release 1.0's grid fails it at that row
(710.2 um). The worst rails now are the rails at the core's west and east
ends, where ``VDD`` runs 67.6 um to its first strap, and the short rows
between the banks, which reach one strap of each supply within 48.7 um. No
rail beside a macro edge runs further.

.. list-table:: Static IR drop before and after the halo change
   :header-rows: 1

   * - Run
     - ``VDD``
     - ``VSS``
   * - ``make ir-grid`` on release 1.0's placed database (OpenROAD's solver,
       slow corner, default activity)
     - 0.13%
     - 1.29%
   * - ``make ir-grid`` on the placed database with the 5 um halo
     - 0.13%
     - 0.16%
   * - sign-off's ``ir`` check, release 1.0 (workload activity, typical corner)
     - 0.21%
     - 1.64%
   * - sign-off's ``ir`` check, release 1.1 (v11)
     - 0.22%
     - 0.16%

The block's share of the specification's 3% is 0.5% on each rail, so that
the chip's grid keeps at least 2.5%. The worst ``VDD`` pin now lies in the
rows between the upper banks (x = 866 um, y = 816 um), where the clock
trunk's delay buffers sit and each rail reaches one strap of its supply, and
the worst ``VSS`` pin at a clock buffer of lane 2 in the same rows (x = 913 um).

Decoupling capacitors
---------------------

Decap cells fill most of the free row space. They are placed before detailed
routing by ``flow/decap.tcl``, where the router sees them. The fill stage
places its cells after routing, and decap cells placed there can break the
Metal1 spacing rule (M1.b) against the routed wires. This flow did not try
that. With the decap placed before routing, DRC found no violation. The script solves both rails with OpenROAD's
``analyze_power_grid`` on the global routes and places the decap with
``insert_decap`` where the worse rail drops most, ``sg13g2_decap_8`` first
and ``sg13g2_decap_4`` in the narrower gaps. The fill stage then fills the
rest with plain fill cells.

The target is ten times the standard cells' switched capacitance in one
cycle at full load. At 42.18 mW, 1.2 V and 120 MHz that capacitance is
244 pF, so the target is 2.44 nF. One cycle's switching charge drawn from
the decap alone then droops the supply by less than a tenth. The cells'
capacitance between ``VDD`` and ``VSS`` comes from the kit's SPICE models
(``make decap-cap``).

.. list-table:: Decap cells at the typical corner
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Capacitance (fF)
     - Leakage (pW, Liberty)
   * - ``sg13g2_decap_8``
     - 12.70
     - 35.48
     - 791.2
   * - ``sg13g2_decap_4``
     - 7.26
     - 17.92
     - 395.6

The flow's route log gives the decap by region. The run that release 1.1
comes from placed 70,484 cells, 2.34 nF of the 2.44 nF target, because the
rest of the free row space lies in gaps narrower than ``sg13g2_decap_4``.
They take 846,700 um2 of the 1.13 mm2 that release 1.0 left to fill cells.

.. list-table:: Decap by region, release 1.1
   :header-rows: 1

   * - Region
     - Cells
     - Capacitance (pF)
     - Leakage at typical (nW)
   * - north band, above the line buffers (lane front ends, stream FIFO)
     - 28,456
     - 941.0
     - 21,000
   * - bank channel, between the two bank rows
     - 13,219
     - 416.3
     - 9,270
   * - south-east corner, east of the bank block
     - 20,599
     - 716.6
     - 15,980
   * - rows between the lower banks
     - 1,073
     - 37.1
     - 830
   * - rows between the macros of the upper bank row and the line buffers
     - 1,853
     - 60.4
     - 1,350
   * - east column, beside the upper banks
     - 5,284
     - 172.9
     - 3,850
   * - total
     - 70,484
     - 2,344.3
     - 52,240

Most of the decap lies where the free space is. In the bank channel, where
the logic fills 59% of the rows, the gaps between cells are mostly too
narrow for a decap cell. The decap's leakage (52 uW at typical from the
Liberty figures) is 1.8% of the idle standard-cell power.

The decap cells' Metal1 supply shapes lie under the signal wires, where
fill cells have only the rails, and they add capacitance to the wires above
them. In the first run with decap the worst setup path kept its cells and
its routed length but read 0.12 ns slower after extraction. The flow
therefore repairs setup once more after global routing with a margin of
0.3 ns (``flow/antenna.tcl``).

Clock plan
----------

``clk`` enters on the north edge between the lane 1 and lane 2 groups, which
is also the centre line of the bank block, so that the tree's trunk runs down
the middle of the block to the channel. ``ring_clk`` enters on the west edge
beside the ring node and drives only the west column.

The core clock's tree is the project's own (``flow/clock_build.tcl``, run
before the flow's clock tree step), because the flow's tree builder spent
more power on the tree than the registers and logic drew together. In
release 1.1 the clock network took 22.68 mW of the 42.24 mW of standard-cell
power at full load. It held 2,965 buffers for 6,931 registers, sg13g2_buf_8
at the least, up to 35 buffers deep, with delay chains that balanced the
registers behind one clock gate against those behind three
(``runs/clock_power.rst``).

The tree follows the clock gates. Every register group sits behind a group
gate, the group gates of a lane or shared unit behind its unit gate, and the
unit gates and the few free registers on ``clk`` itself. The builder works
from the deepest gates up. On each gate's output net it groups the registers
into leaves of at most 8, the kit's fanout limit, each at most 150 um across,
and gives each leaf a buffer at its centre. It groups those buffers again,
with a span 2.5 times wider at each level, until at most four register
branches are left, and then groups the register branches with the gates
below until the gate drives at most 8 loads. The gate is then placed at the
centre of what it drives. On the ``clk`` net the span starts at 500 um,
because the unit gates lie across the whole block, and a trunk of buffers runs
from the ``clk`` pin to the centre of the top loads, one buffer at least every
400 um. The registers never share a leaf with a gate, so every register
branch can be delayed as a whole. ``ring_clk`` drives 78 registers through
three gates on the west edge, and its four nets are left to the flow's tree
builder.

Three steps from the earlier tree then bound the nets (``flow/clock_fanout.tcl``).
A group of sinks more than 200 um from its buffer gets a copy of the buffer
among them. A gate with more than four loads, or with loads more than 60 um
away, drives them through a buffer beside it, because ``sg13g2_slgcp_1`` is
the kit's only clock gate and its X1 output gives a 0.25 ns edge at the slow
corner into eight buffer inputs. A buffer left with more than 8 loads is
split in two.

Every tree buffer starts as ``sg13g2_buf_2`` and grows to ``sg13g2_buf_4``,
``sg13g2_buf_8`` or ``sg13g2_buf_16`` only where its loads see more than
0.15 ns of slew at the slow corner (``flow/clock_sizing.tcl``). The
constraints hold clock nets to 0.23 ns at the slow corner, which is sign-off's
clock-pin bar of 150 ps at the typical corner.

The timer applies that clock path limit to no pin, so the flow mends the
tree to it itself (``flow/clock_slew.tcl``, ``runs/clock_slew.rst``). After
sizing, and again after the early branches are delayed, every clock pin over
0.15 ns on the placement estimate gets its driver grown, a repeater halfway
along a wire longer than 200 um, its driver split in two, or, behind a gate
or a port, a buffer beside the driver. Wires across a macro are left to the
second pass, after global routing, which works on the global routes to
0.16 ns and places each repeater halfway along the load's route, since the
router takes such wires round the macros. ``make clock-slew`` checks every
clock pin of the final database against the limit, in every mode and corner
on sign-off's extraction.

The registers behind fewer gates arrive earlier than those behind more, by
about one gate and its buffer for each level. Paths between the two kinds
would lose that difference in setup or need it padded in hold. The flow
therefore delays the early register branches once the tree is sized
(``flow/clock_balance.tcl``). The target is the arrival at the slow corner
below which 90% of the core registers lie. A register branch is a buffer or
gate that leads to registers only. Each branch whose latest register arrives
more than 0.15 ns before the target gets a chain of ``sg13g2_buf_1`` ahead of
it, as high in the tree as its latest register allows, and the rest lower
down. A link gives 0.11 to 0.12 ns at the slow corner on the placement
estimate, and about 14% more once legalized and routed, so the step counts
0.16 ns a link, which falls short of the target rather than past it. It is
timed again after each pass and runs up to four passes. A branch that holds
a register on a functional port's path aims 0.25 ns below the target, near
the mean arrival that sign-off holds port registers to. Those registers are
the ones that the pixel inputs and ``out_ready`` reach, and the ones that
reach the stream outputs, through up to five cells of logic, since sign-off
counts the registers behind logic too (the class selects behind the pixel
class inputs). A chain on a gated branch sits
behind the gate's output, so that it stops while the gate is closed. A chain
of small buffers ahead of a branch switches far less than the level buffers of
a balanced tree. Registers later than the target are not moved.

The SRAM clock pins are taken off their nets before the tree is built and
hung on branches of their own after it (``flow/sram_clock.tcl``):

* The bank clock pins hang on a trunk of buffers that runs from the ``clk``
  pin straight down the bank block's centre line to the channel, with one
  buffer for each column of two banks.
* Each line buffer's two clock pins hang on one buffer beside its lane's
  unit gate, ahead of the lane's own tree and group gates. The builder leaves
  room for that buffer on the unit gate's net.

The specification asks for a lead of at least 0.9 ns at the slow corner at
the macro clock pins, or a delay cell on each macro input where the tree
cannot hold it. The new tree is shorter, so the lead is smaller, and the flow
takes the second way where it falls short. Hold at every macro input is timed
at both corners and repaired like any other path, so a delay cell lands on a
macro input only where its own hold needs one. ``report_sram_clock_lead``
(``flow/clock_lead.tcl``) measures each macro's lead against the earliest
register that launches into it or captures from it, and ``make hold-cells``
counts the delay cells on macro inputs.

.. list-table:: Clock figures of the release 1.2 run (v12), final report of the flow
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Core register latency, least, median, most
     - 2.450, 2.788, 3.201 ns
     - 0.986, 1.127, 1.275 ns
   * - Least lead, banks
     - 1.81 ns
     - 0.72 ns
   * - Least lead, line buffers
     - 0.96 ns
     - 0.40 ns

Release 1.3 keeps the tree and its rules. The flow builds and repairs it
against the 140 MHz constraints, and the release 1.3 run (v13) gives these
figures in the same report.

.. list-table:: Clock figures of the release 1.3 run (v13), final report of the flow
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Core register latency, least, median, most
     - 2.297, 2.896, 3.274 ns
     - 0.931, 1.180, 1.448 ns
   * - Least lead, banks
     - 1.86 ns
     - 0.75 ns
   * - Least lead, line buffers
     - 0.92 ns
     - 0.38 ns

No useful skew was added for the faster grade. At 7.143 ns the worst classes
after the tree captured earlier than they launched (the context loop by
0.44 ns, the descriptor FIFO by 0.31 ns and the multiply by 0.16 ns at
slow, ``runs/speed_grade.rst``). In the worst multiply path of the v13
global route, the start register is a lane's input register, which the
balance step brings up to the target through 13 delay buffers, while the
quantizer's L1 registers arrive 0.6 ns earlier. Useful skew on such paths
was not tried, because it would have to stay within the port skew bar of
0.5 ns for the input registers, and the logic was made shorter instead.

The figures come from the flow's final report (``flow/final_report.tcl``),
with each corner's own extraction. On sign-off's extraction release 1.1's
tree gave a median latency of 3.43 ns at slow, and its flow report led the
line buffers by 1.27 ns.

After the tree the flow reads the constraints again with ``clock_tree_built``
set (``flow/post_cts.tcl``), so that the port budgets count from the
registers' mean arrival, and repairs setup and hold against the propagated
clocks. It reads them once more after global routing, before the repair
there, so that the reference register is picked on the routed estimate. The
SRAMs are no sinks of the tree, so the mean arrival is the registers' own.
Sign-off holds every port register within 0.5 ns of it. The pixel input
registers sit behind one gate beside the pins and arrive early, and the
balance step brings them up to the target with the other early branches.

The clock slew repair changes the tree after that, and each repeater or
grown driver makes the branches behind it earlier. The flow therefore places
the functional port registers again on the global routes, after each clock
slew pass there (``balance_port_registers`` in ``flow/clock_balance.tcl``,
called from ``flow/antenna.tcl``). The port registers are the whole cones
from ``pix*`` and ``out_ready`` to register data inputs and from registers to
``out_*``. One that arrives more than 0.2 ns before the mean of all core
registers at slow gets a chain of ``sg13g2_buf_1`` that brings it no later
than 0.1 ns before the mean: ahead of its leaf's driver where every load of the leaf is such a
register, otherwise ahead of its own clock pin. Sign-off's offsets from the
mean read at most 0.23 ns earlier than the global routes' on v14, which
keeps such a register inside the 0.5 ns bar. Cells added after the last
pass get a setup and hold repair and an antenna repair. The step does not
run on the placement estimate: in a trial that ran it there, registers that
it delayed read up to 0.403 ns after the mean on the global routes
(``runs/port_skew.rst``).

Scan chains
-----------

Every flop is replaced by its scan twin before the power grid is built
(``flow/scan_replace.tcl``), and the chains are stitched by location after
global placement (``flow/scan_stitch.tcl``). The core domain's flops are cut
into fifteen horizontal bands of equal count. The scan pins run up the west
edge from chain 15 to chain 0, so chain 14 takes the southern band and chain
0 the northern one. Within a band the flops are taken one clock net at a
time, so that most hops join two flops under the same gate and often the
same leaf, and need no hold delay. The nets whose flops lie mostly in the
band's lower half are taken east, and the others back west, so that each
chain starts and ends near its pins. The
ring domain's flops form chain 15. Every scan port gets a ``sg13g2_buf_8`` of
its own at stitching, beside the port for an input and beside the last flop
for an output.

The chain ends are port registers, and sign-off holds every port register
within 0.5 ns of the mean clock arrival of its clock's port registers. Gate
depth alone does not predict that arrival (a context register behind two
gates arrived 0.86 ns after the mean in the v3 layout), so the ends are
chosen again once the tree is built (``flow/scan_ends.tcl``). Each chain's
first and last flop are replaced by the chain's flop within 800 um of the pin
whose clock arrives nearest to the mean of the functional port registers. A
chain never starts or ends on a synchronizer's first stage or on a functional
port register. The core chains hold 456 or 457 flops and the ring chain 78.

Repair margins
--------------

The flow's wire estimates use capacitance per layer fitted to sign-off's
extraction at each corner (``flow/layer_rc.tcl``, ``runs/rc_correlation.rst``).
Over the 160 worst setup endpoints the estimate then reads at most 0.15 ns
better than the extraction for 95% of them, so setup is repaired after the
tree and after global routing with a margin of 0.15 ns. Hold is repaired with
0.1 ns, because the v3 layout, repaired with 0.05 ns, missed hold by 0.157 ns
at the slow corner once extracted.

Slew and capacitance are repaired to 65% and 70% of their limits
(``SLEW_MARGIN`` 35, ``CAP_MARGIN`` 30). On the v6 layout, repaired to 80% of
both, 19 pins at the slow corner ended over the 0.8 ns data transition at
sign-off (worst 0.883 ns): long nets from single flops across the block, such
as lane 3's registered row length into rate control. ``make slew-compare``
reads those pins on the global route stage's estimate and on sign-off's
extraction: the extraction read 1.29 to 1.41 times the estimate (0.632 against
0.883 ns at the worst pin). A pin repaired to 65% of the limit then ends at
most at 0.65 x 1.41 = 92% of it. The worst capacitance, a bank output repaired
to 80% of its 64 fF, read 62.2 fF, so capacitance gets 70%.

Constraints
-----------

The constraints are arranged by mode in ``constraints/``: ``func.sdc``,
``shift.sdc`` and ``capture.sdc`` create the clocks and fix ``scan_en`` and
``test_mode`` by case analysis, then read ``common.sdc`` (uncertainty,
derates, drivers, loads, port budgets and the crossings) and ``scan.sdc``
(the scan ports). The flow reads ``flow.sdc``, which leaves ``scan_en`` and
``test_mode`` free and bounds them instead, so that the shift paths are timed
at the functional period and get their hold repair. After the clock tree is
built, the flow reads the SDC again with ``clock_tree_built`` set, so that the
port budgets count from the mean clock arrival at the registers.

The scan ports have no budget in the specification. They are given a fifth of
their clock's period on each side of the block.

``common.sdc`` also sets the transition and fanout limits that the flow's
repair works to. Data nets get 0.8 ns, a tenth of the core period, which
sign-off holds. Clock nets get 0.23 ns, which is sign-off's clock-pin bar of
150 ps at the typical corner scaled to the slow corner by the buffers' ratio
of 1.55 between the two (``sg13g2_buf_8``, 0.16 against 0.10 ns at the same
load). The timer, and with it sign-off's electrical check and the flow's
``repair_design``, applies no ``-clock_path`` limit, so the flow's own clock
slew repair works to it and ``make clock-slew`` checks it.
Every net gets the kit's fanout limit of 8. The v3 layout had a flop driving
0.24 pF across the block with a 1.5 ns edge, which nothing in the constraints
stopped.
