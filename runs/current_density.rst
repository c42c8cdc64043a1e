Grid current density
====================

Sign-off's ``ir`` check solves both supply nets and writes the current of
every grid segment to ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, but
it does not judge that current. ``make current-density`` does. It runs
``scripts/current_density.py`` on the two files in ``CURRENT_DIR`` (by default
``build/signoff/full/ir``, the folder of the whole sign-off run) and on the
database that the ``ir`` check read (``OWN_DESIGN``, by default
``6_final.odb``). It needs only OpenROAD's Python.

What the check reads
--------------------

Each row of the files names the layer and the x and y position in um of both
ends of a segment, then its current in amperes::

   Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
   Metal1,721.4550,994.1400,Metal2,721.7400,994.1400,4.391e-04

This is the layout that OpenROAD's ``analyze_power_grid -em_outfile`` writes.
The check fails on any other header, on a row that is not seven fields, and
on a position or current that is not a finite number. It fails too when a
file is missing or empty, or when the database can't be read or lacks the
net.

A segment with both ends on one layer is a piece of rail or strap. The check
measures its width in the database as the narrowest cross-section of the
net's metal along the segment. That metal is the special wiring, the pads of
the via arrays, the pins of cells and SRAMs and the block's own pins, so
a strap is as wide as everything drawn on it. A segment between two layers
crosses one via array. The check finds the array of the net that holds
either end, because the solver may move a node off the array's centre. It
adds up every segment that ends in one array and divides by the array's
cuts. A segment that lies on no metal of its net, a via segment with no
array at either end and a segment between layers that are not one cut apart
each fail.

You get one ``PASS`` line for each net and layer within its limits, a
``FAIL`` line for each item that is not (the first 30 of each net), the
worst three items of every layer in a table, and ``N passed, N failed``. The
exit status is non-zero on any failure.

Limits
------

The limits are those of the SG13G2 Process Specification, Rev. 1.2,
section 2.15 Maximum Current Densities, typed into the script. Its
measurement condition A.v (section 4, Attachment A: Measurement Conditions)
says that they come from electromigration measurements and were estimated to
give less than 0.01% failures in 11 years of operation at 105 °C.

.. list-table::
   :header-rows: 1

   * - Layer
     - Narrow line
     - Wider line or via
   * - Metal1
     - 0.36 mA from 0.16 to 0.36 um wide
     - 1 mA per um above 0.36 um
   * - Metal2 to Metal5
     - 0.6 mA from 0.2 to 0.3 um wide
     - 2 mA per um above 0.3 um
   * - TopMetal1
     - none given
     - 15 mA per um
   * - TopMetal2
     - none given
     - 16 mA per um
   * - Via1 to Via4
     -
     - 0.4 mA per via
   * - TopVia1
     -
     - 1.4 mA per via
   * - TopVia2
     -
     - 10 mA per via

The block's grid uses Metal1 rails of 0.44 um, Metal5 straps of 2.0 um and
TopMetal1 straps of 3.0 um, so a rail may carry 0.44 mA, a Metal5 strap 4 mA
and a TopMetal1 strap 45 mA. In the small grid of the fault test, which has
these widths, each rail's via stack has 7 cuts in each of Via1 to Via4
(2.8 mA) and 3 TopVia1 cuts (4.2 mA). A line narrower than the
specification's narrowest width, or on a layer or via that the table does
not name, fails with that reason and is not given a figure. The kit's
technology LEF carries the same wide-line and per-via figures as
``DCCURRENTDENSITY AVERAGE``, but not the narrow-line currents. The check
does not read the LEF.

Temperature
-----------

The specification's figures hold at 105 °C. It gives no derating with
temperature and no figure for 125 °C. Its condition A.v names 125 °C only
for another technology, SG13RH (20 years at 125 °C), which is not the
block's. The
check therefore applies the 105 °C figures unchanged at the slow corner's
125 °C and prints a note saying so on every run. A pass means that the
densities lie within the 105 °C figures. It does not show the lifetime at
125 °C, which the kit does not state.

The currents are the ones that the ``ir`` check solved, at the power of
sign-off's ``power`` check. ``signoff/karri_cmp.toml`` names no ``[power]``
corner, so that is the typical corner, typ_1p20V_25C, with the activity of
the full workload. The check does not scale the currents to
another corner.

What it does not judge
----------------------

Note that the check covers the DC density of the two supply grids only. It
does not judge peak or RMS current, signal or clock wires, or the metal
inside the standard cells and SRAMs, which their libraries cover. A via array
is judged by its mean current per cut, so a corner cut that carries more
than its share is not seen. Where the solver merged the connections of two
arrays into one segment, the whole current is charged to one array, which
errs on the safe side. The fault test has no SRAM, so the lookup of the
SRAMs' Metal4 pins has not been exercised.

Fault test
----------

``make current-density-fault`` builds a 60 um grid of the block's widths with
three buffers (``tests/faults/current_grid.tcl``) and runs the check on
``tests/cases/current_density_bad.csv``. That file is the solver's output for
this grid with one rail segment raised to 0.6 mA. The target passes only
when the check fails on exactly that segment. It took 1.3 seconds:

.. code-block:: text

   VDD: 163 segments from tests/cases/current_density_bad.csv, 0.6000 mA at most
   VDD: 249 shapes and 96 via arrays in the database
   PASS  VDD Via1: 18 items, worst 3% of the limit
   FAIL  VDD Metal1 (30.480, 18.900) to (34.377, 18.900): 0.6000 mA on 0.440 um, 1.3636 against 1.0000, 136% of the limit
   7 passed, 1 failed

On the solver's unchanged output for both nets of the small grid, the check
passes with 16 passed and 0 failed. Its worst item is a ``VSS`` rail segment
at 27% of its limit. The fault target fails on that input, as it should.

Results on the v13 database
---------------------------

The first run on a real grid, the v13 database with the currents of its
whole 120 MHz sign-off run, failed in three ways that the small grid had not
shown:

.. code-block:: text

   FAIL  VDD Metal1 (19.390, 1171.800) to (19.630, 1172.300): the segment is neither horizontal nor vertical
   FAIL  VDD: 194607 more items, not listed
   FAIL  VSS Metal1 (41.455, 652.712) to (41.455, 653.940): 0.160 um wide, for which the specification gives no figure
   FAIL  VDD Via4 (83.075, 960.167) to (79.140, 961.720): no Via4 array of VDD at either end

The slanted segments are the solver's links from a cell's supply pin to its
rail, not drawn lines. The check now holds each one's whole current to the
specification's current for a line of the layer's narrowest width (0.36 mA
on Metal1, 0.6 mA on Metal2 to Metal5), and fails where the specification
gives no such figure (TopMetal1 and TopMetal2). The 0.160 um Metal1 was the
narrowest width itself, read a rounding step below it, so the width now
counts within 0.5 nm. The four Via4 segments end a few um off the Via4
arrays of an SRAM's grid, so a via segment with no array at either end now
takes the nearest array of its layer within 10 um, and fails beyond that.
The fault test still fails on its planted segment alone. The second run
(``openroad -python scripts/current_density.py --odb 6_final.odb
VDD.current.csv VSS.current.csv`` on the v13 files, about five minutes)
passed:

.. code-block:: text

   VDD: 655994 segments from .../ir/VDD.current.csv, 0.1475 mA at most
   PASS  VDD Metal1: 620008 items, worst 19% of the limit
   PASS  VDD Metal5: 5265 items, worst 14% of the limit
   PASS  VDD Via4: 6053 items, worst 5% of the limit
   PASS  VSS Metal1: 725166 items, worst 20% of the limit
   PASS  VSS Metal5: 5261 items, worst 12% of the limit
   18 passed, 0 failed

.. list-table:: Worst item of each kind, v13
   :header-rows: 1

   * - Item
     - Current (mA)
     - Limit
     - Share
   * - ``VDD`` Metal1 pin link at (533.6, 589.3)
     - 0.0679
     - 0.36 mA
     - 19%
   * - ``VDD`` Metal5 pin link at (305.9, 881.7)
     - 0.0844
     - 0.6 mA
     - 14%
   * - ``VDD`` Metal4 strap 4.42 um wide at (153.8, 881.0)
     - 0.1139
     - 2 mA/um
     - 1%

The largest current in any segment is 0.1475 mA, below the smallest fixed
figure of the specification (0.36 mA for a Metal1 line of 0.16 to 0.36 um),
so the block's grid stays within the limits with a margin of more than two.
The figures hold at 105 C, as the note says. The currents come from the
``ir`` check's analysis at the typical corner, the sign-off configuration's
default for power, not at the slow corner.
