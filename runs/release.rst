Releases
========

Release 1.0
-----------

Release 1.0 is commit a1e0480, tagged ``v1.0``, and is the first signed-off
block.

Sign-off and release run
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is the v9 routed database of ``runs/closure.rst``: ``make
signoff`` on a fresh clone of main with an empty build folder (RTL,
constraints and flow of commit e1d6799; records of deae5cc). Its whole
sign-off run gave SIGNOFF PASS, and the release run below was made on the
same database, in the same checkout, with ``runs/signoff.csv`` as that whole
run recorded it (the file that commit 9606650 holds).

.. code-block:: text

   signoff run signoff/karri_cmp.toml -j 6 --release \
       -D final=build/flow/results/ihp-sg13g2/karri_cmp/base --out build/signoff/release

It took 21 minutes beside other runs, and the verdict is SIGNOFF PASS with
31 checks passed, the record among them (17 of 17 figures within their
tolerance of ``runs/signoff.csv``), and 3 not applicable. The tool's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  placement    3 of 3 items passed, 257 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  grid         7 of 7 items passed, 815 s
   PASS  antenna      1 of 1 items passed, 870 s
   PASS  routing      6 of 6 items passed, 913 s
   PASS  bench        16 of 16 items passed, 943 s
   PASS  crossings    9 of 9 items passed, 946 s
   PASS  coverage     3 of 3 items passed, 962 s
   PASS  macros       11 of 11 items passed, 970 s
   PASS  rtl          6 of 6 items passed, 971 s
   PASS  power        4 of 4 items passed, 1013 s
   PASS  parasitics   3 of 3 items passed, 1024 s
   PASS  electrical   28 of 28 items passed, 1024 s
   PASS  corners      15 of 15 items passed, 1025 s
   PASS  slack        57 of 57 items passed, 1025 s
   PASS  gatesim      24 of 24 items passed, 1046 s
   PASS  lvs          11 of 11 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1246 s
   PASS  exceptions   3 of 3 items passed, 1257 s
   PASS  clocks       24 of 24 items passed, 1257 s
   PASS  constrained  26 of 26 items passed, 1257 s
   PASS  sdc          33 of 33 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1287 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS karri_cmp: 31 passed; not applicable: frozen, rebuilt, levels

Released database
~~~~~~~~~~~~~~~~~

The run's report names its inputs by SHA-256; the released database is:

.. list-table::
   :header-rows: 1

   * - File (under ``build/flow/results/ihp-sg13g2/karri_cmp/base/``)
     - SHA-256
   * - ``6_final.odb``
     - ``78f4307c98c91c4fcae26abfeef78869184f50ee3760954e630e50ef185bb390``
   * - ``6_final.gds``
     - ``09aedaeb24fdcda43c856ed470d4f2a4fe237697fd032a2d3ee8178747892ecb``
   * - ``1_2_yosys.v`` (synthesized netlist)
     - ``68d62d1872948076db1306b3c03af1b7f0f2be5ca18d16b18235b6b840757761``
   * - ``6_final.gds`` with its header dates zeroed (``make gds-hash``)
     - ``ea30e2dfdf109e177bbad78af58adaa1d18c903e8c093e51299cb08360393b64``

A rebuild gives the same ``6_final.odb`` and netlist but not the same
``6_final.gds`` hash, because KLayout writes the time of writing into the
library header and into each of the 333 structure headers when the flow
streams the GDS. The v9 and v10 files differ in exactly those 334 date
records (2,004 bytes), KLayout's layout comparison finds them identical, and
with the dates zeroed both give the hash in the last row.

``make signoff`` also wrote the hand-off views of this database into
``build/views/`` (GDS, LEF, slow and fast Liberty, the netlist with and
without supplies, slow and fast SPEF, one SDC per mode, the pin table and
the power table); ``make read-views`` read them back, as
``doc/integration.rst`` gives. The views are built, not committed.

Run times
~~~~~~~~~

The time of ``make signoff`` moves with the machine's load and with the
layout. On release 1.0's layout it took these times.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Conditions
   * - v9
     - 98 minutes (5,874 s)
     - with other runs beside it
   * - v10
     - 101 minutes (6,038 s)
     - with other runs beside it
   * - third run, on a fresh clone of 19f163d, made as a release check
     - 9,800 s, of which DRC alone took 3,734 s
     - on a machine with other runs beside it

Power
~~~~~

Release 1.0 averaged idle over the whole idle run, which ended with four
rows at full rate on every lane and the drain of the stream, and gave 14.9%
(6.283 of 42.180 mW). On the release 1.0 database the idle spell alone gives
7.0% (2.944 mW, ``runs/power_workloads.rst``).

Later check
~~~~~~~~~~~

``.ci/run`` on a fresh clone of commit a1e0480 passed again during the work
on 1.1 (13.7 minutes).

Release 1.1
-----------

Release 1.1 is commit cc31f36, tagged ``v1.1`` (annotated), which adds its
record.

Sign-off and release run
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is the v11 routed database of ``runs/power_grid.rst``: ``make
signoff`` on a fresh clone of commit e8f0ab6 with ``build/`` a link to an
empty folder, unchanged for the whole run. Its whole sign-off run gave
SIGNOFF PASS (30 checks passed, record not applicable because the run wrote
``runs/signoff.csv``), and commit 89ca8ef holds that file. The release run
below was made on the same database, in the same checkout, with
``runs/signoff.csv`` as the whole run recorded it.

.. code-block:: text

   signoff run signoff/karri_cmp.toml -j 8 --release \
       -D final=build/flow/results/ihp-sg13g2/karri_cmp/base --out build/signoff/release

It took 22 minutes beside another run, and the verdict is SIGNOFF PASS with
31 checks passed, the record among them (19 of 19 figures within their
tolerance of ``runs/signoff.csv``, two more than in 1.0 because every bench
run now prints its power window), and 3 not applicable. The tool's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  placement    3 of 3 items passed, 125 s
   PASS  crossings    9 of 9 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  bench        16 of 16 items passed, 249 s
   PASS  grid         7 of 7 items passed, 304 s
   PASS  parasitics   3 of 3 items passed, 355 s
   PASS  electrical   28 of 28 items passed, 355 s
   PASS  corners      15 of 15 items passed, 356 s
   PASS  slack        57 of 57 items passed, 356 s
   PASS  macros       11 of 11 items passed, 672 s
   PASS  clocks       24 of 24 items passed, 694 s
   PASS  exceptions   3 of 3 items passed, 694 s
   PASS  constrained  26 of 26 items passed, 694 s
   PASS  sdc          33 of 33 items passed, 694 s
   PASS  power        4 of 4 items passed, 726 s
   PASS  lvs          11 of 11 items passed, 871 s
   PASS  drc          3 of 3 items passed, 904 s
   PASS  antenna      1 of 1 items passed, 974 s
   PASS  rtl          6 of 6 items passed, 982 s
   PASS  gatesim      24 of 24 items passed, 989 s
   PASS  routing      6 of 6 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1302 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 4 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS karri_cmp: 31 passed; not applicable: frozen, rebuilt, levels

Released database
~~~~~~~~~~~~~~~~~

The released database:

.. list-table::
   :header-rows: 1

   * - File (under ``build/flow/results/ihp-sg13g2/karri_cmp/base/``)
     - SHA-256
   * - ``6_final.odb``
     - ``fb0a3994a5ac11ad84a6a7091f366e1698daaf5c94408b0a201b05e58bd19a9b``
   * - ``6_final.gds``, as written
     - ``c11914a3cf68cc9b2e493b14a463b8003dd1eb23947e7befc2d907cc061f392c``
   * - ``6_final.gds`` with its header dates zeroed (``make gds-hash``)
     - ``90b384dadd2ac63412fa34431cc958b3fdc1d851191ff6afb0b2e687011db3f2``
   * - ``1_2_yosys.v`` (synthesized netlist, the same as release 1.0's)
     - ``68d62d1872948076db1306b3c03af1b7f0f2be5ca18d16b18235b6b840757761``

The d2 development run of the same flow built the same ``6_final.odb`` and,
with the dates zeroed, the same GDS. Every figure of the README was compared
with ``runs/signoff.csv`` of this run (setup 0.048376 ns, hold 0.021128 ns,
56.8368 mW in the workload run, 40,602 synthesized cells, the outline and
the frame period) and agrees with it.

Run time
~~~~~~~~

On release 1.1's layout (v11, 15 cores, with other runs beside it) ``make
signoff`` took 126 minutes (7,580 s).

.. list-table::
   :header-rows: 1

   * - Part of the v11 run
     - Threads
     - Time
   * - the flow
     - eight
     - 74 minutes
   * - detailed routing with the decap cells, within the flow
     -
     - 44 minutes
   * - the whole sign-off run
     - eight
     - 37 minutes
   * - DRC, the longest check
     -
     - 2,202 s

Power
~~~~~

Power is given at the typical corner, from one ``signoff run --only power``
of each workload in ``make signoff`` on the v11 database. Each workload is
averaged over the window that the specification's section Power workloads
defines. The SRAMs' share rests on their typical model, so the totals are
estimates.

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW, estimate)
     - Macros (mW, estimate)
     - Standard cells (mW)
     - Share of full load
   * - full load (``+test=workload``), whole run
     - 56.84
     - 14.60
     - 42.238
     - 100%
   * - idle (``+test=idle``), the 16,000-cycle idle spell
     - 2.98
     - 0.00
     - 2.983
     - 7.1% (limit 15%)
   * - partial load, lanes 0 and 1 (``+test=partial``), whole run
     - 29.30
     - 6.75
     - 22.551
     - 53.4% (limit 58%)

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

* The SRAM grid's halo had taken the via stacks of the first row above the
  line buffers and now gives them back (``VSS`` drop 1.64% to 0.16%,
  ``VDD`` 0.21% to 0.22%).
* 70,484 decap cells (2.34 nF) are placed before detailed routing, and a
  setup repair after global routing allows for their capacitance (setup
  +0.077 to +0.048 ns, hold +0.049 to +0.021 ns).
* The power workloads are defined in the specification, and idle is
  averaged over the idle spell alone (14.9% to 7.1%).
* The four-state reset check now judges ``out_data``.
* The layout picture is redrawn.

The RTL, the outline, the pins and the function are those of 1.0.

Release 1.2
-----------

Release 1.2 is commit c68dfda, tagged ``v1.2`` (annotated), and recovers clock
network power.

Sign-off and release run
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is the v12 routed database of ``runs/clock_power.rst``: ``make
signoff`` on a fresh clone of commit f932d6e with ``build/`` a link to an
empty folder, unchanged for the whole run. Its whole sign-off run gave
SIGNOFF PASS (30 checks passed, record not applicable because the run wrote
``runs/signoff.csv``), and commit 387acbf holds that file. The
release run below was made on the same database, in the same checkout, with
``runs/signoff.csv`` as the whole run recorded it.

.. code-block:: text

   signoff run signoff/karri_cmp.toml -j 8 --release \
       -D final=build/flow/results/ihp-sg13g2/karri_cmp/base --out build/signoff/release

It took 25 minutes (1,492 s), and the verdict is SIGNOFF PASS with 31
checks passed, the record among them (19 of 19 figures within their
tolerance of ``runs/signoff.csv``), and 3 not applicable. The tool's lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  placement    3 of 3 items passed, 147 s
   PASS  antenna      1 of 1 items passed, 176 s
   PASS  bench        16 of 16 items passed, 221 s
   PASS  grid         7 of 7 items passed, 289 s
   PASS  crossings    9 of 9 items passed, 424 s
   PASS  coverage     3 of 3 items passed, 664 s
   PASS  parasitics   3 of 3 items passed, 727 s
   PASS  electrical   28 of 28 items passed, 727 s
   PASS  corners      15 of 15 items passed, 728 s
   PASS  slack        57 of 57 items passed, 729 s
   PASS  lvs          11 of 11 items passed, 782 s
   PASS  macros       11 of 11 items passed, 1008 s
   PASS  power        4 of 4 items passed, 1069 s
   PASS  routing      6 of 6 items passed, 1072 s
   PASS  rtl          6 of 6 items passed, 1083 s
   PASS  gatesim      24 of 24 items passed, 1143 s
   PASS  drc          3 of 3 items passed, 1172 s
   PASS  exceptions   3 of 3 items passed, 1178 s
   PASS  constrained  26 of 26 items passed, 1178 s
   PASS  clocks       24 of 24 items passed, 1178 s
   PASS  sdc          33 of 33 items passed, 1179 s
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1482 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 5 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS karri_cmp: 31 passed; not applicable: frozen, rebuilt, levels

Released database
~~~~~~~~~~~~~~~~~

The released database:

.. list-table::
   :header-rows: 1

   * - File (under ``build/flow/results/ihp-sg13g2/karri_cmp/base/``)
     - SHA-256
   * - ``6_final.odb``
     - ``b87a2819137590d27166b7dc60cbe1873bb7b52d547add6c8962fff0908f235d``
   * - ``6_final.gds``, as written
     - ``b41af33278f65b4bceb6d39fdf10d85f880dfe02a5484352f12a8a54f2c09245``
   * - ``6_final.gds`` with its header dates zeroed (``make gds-hash``)
     - ``19df1e5b8ba22e6d4831496a50168b8f72c21033a4d12a4b9e0a4b86203b1d17``
   * - ``1_2_yosys.v`` (synthesized netlist, the same as release 1.1's)
     - ``68d62d1872948076db1306b3c03af1b7f0f2be5ca18d16b18235b6b840757761``

Run time
~~~~~~~~

On release 1.2's layout (v12, 15 cores, with trial runs and the antenna
probes beside it) ``make signoff`` took 163 minutes (9,760 s).

.. list-table::
   :header-rows: 1

   * - Part of the v12 run
     - Threads
     - Time
   * - the flow, synthesis to GDS
     - eight
     - 91 minutes
   * - detailed routing with the decap cells, within the flow
     -
     - 63 minutes (five rounds of antenna repair)
   * - the whole sign-off run
     - eight
     - 50 minutes
   * - DRC, the longest check
     -
     - 2,952 s
   * - the three power runs, views, own checks and reports
     - four
     - 19 minutes

Power
~~~~~

Power is given at the typical corner, from one ``signoff run --only power``
of each workload on the v12 database within ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Clock network (mW)
     - Registers (mW)
     - Logic (mW)
     - Share of full load
   * - full load
     - 28.977
     - 9.693
     - 16.096
     - 3.188
     - 100%
   * - idle
     - 1.270
     - 1.093
     - 0.118
     - 0.059
     - 4.4%
   * - partial load
     - 15.201
     - 5.375
     - 8.057
     - 1.770
     - 52.5%

Release 1.1 gave 42.238, 2.983 and 22.551 mW (7.1% and 53.4%). The partial
ratio fell a little rather than rising, because the clock network of the
two disabled lanes stops with their unit gates, and the shared part of the
new tree is small.

Tags
~~~~

``signoff lock`` passes at ``v1.1`` and at this release. At ``v1.0`` it
fails: "fail files: 2 of 11 locked files are missing or changed:
tb/README.rst, tb/karri_cmp_tb.sv", because release 1.1 changed the idle
run of the bench, which the lock now holds. Nothing at the tag was changed.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

* The core clock's tree is the project's own (``flow/clock_build.tcl``,
  ``flow/clock_balance.tcl``): clock network power 22.678 to 9.693 mW,
  standard-cell power at full load 42.238 to 28.977 mW.
* The scan chains are taken one clock net at a time within each band, and
  hold delay cells fell from 1,756 to 314.
* The flow reads the constraints again before the repair after global
  routing, and skips the stock repair there.
* The antenna repair aims at 65% of the limit.
* The clock plan was reviewed (``doc/design_review.rst``, rows 15 to 20).
* ``make clock-power``, ``make hold-cells`` and ``make port-reference``
  report on the final database within ``make signoff``.
* The README is shortened, and the release details are kept here.

The RTL, the outline, the pins, the macro placement and the function are
those of 1.1.

Release 1.3
-----------

Release 1.3 is commit 9d46505, tagged ``v1.3`` (annotated). It signs
off one routed database in two speed grades: 120 MHz (``karri_cmp``) and
140 MHz (``karri_cmp-140``, ``-D grade=-140``, the core clock at 7.143 ns in
the func mode and nothing else changed).

Sign-off and release runs
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the v15 routed database of ``runs/port_skew.rst``: ``make
signoff`` on a fresh clone of commit 26f0a7d with ``build/`` a link to a new
empty folder, unchanged for the whole run (9,915 s, exit 0). Both whole runs
gave SIGNOFF PASS (29 checks passed each; lock had no ``../shared/lock`` to
compare beside that clone, and record wrote ``runs/signoff.csv``), and
commit a3f8eef holds that file. The release runs below were made on the
same database from a fresh clone of a3f8eef placed where the lock is found,
with its ``build/`` a link to the same folder.

.. code-block:: text

   signoff run signoff/karri_cmp.toml -j 8 --release \
       -D final=build/flow/results/ihp-sg13g2/karri_cmp/base --out build/signoff/release
   signoff run signoff/karri_cmp.toml -j 4 --release -D grade=-140 \
       -D final=build/flow/results/ihp-sg13g2/karri_cmp/base --out build/signoff/release-140

The 120 MHz run took 21 minutes (1,237 s), beside the 140 MHz one, and
gave SIGNOFF PASS with 31 checks passed, lock (3 of 3) and record (19 of 19
figures within their tolerance of ``runs/signoff.csv``) among them. The
tool's lines, notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  bench        16 of 16 items passed, 336 s
   PASS  antenna      1 of 1 items passed, 375 s
   PASS  placement    3 of 3 items passed, 375 s
   PASS  crossings    9 of 9 items passed, 390 s
   PASS  parasitics   3 of 3 items passed, 500 s
   PASS  electrical   28 of 28 items passed, 501 s
   PASS  corners      15 of 15 items passed, 501 s
   PASS  slack        57 of 57 items passed, 501 s
   PASS  grid         7 of 7 items passed, 700 s
   PASS  rtl          6 of 6 items passed, 755 s
   PASS  drc          3 of 3 items passed, 767 s
   PASS  power        4 of 4 items passed, 785 s
   PASS  coverage     3 of 3 items passed, 816 s
   PASS  constrained  26 of 26 items passed, 841 s
   PASS  exceptions   3 of 3 items passed, 841 s
   PASS  clocks       24 of 24 items passed, 841 s
   PASS  sdc          33 of 33 items passed, 842 s
   PASS  gatesim      24 of 24 items passed, 918 s
   PASS  macros       11 of 11 items passed, 943 s
   PASS  lvs          11 of 11 items passed, 956 s
   PASS  routing      6 of 6 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1144 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 87 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS karri_cmp: 31 passed; not applicable: frozen, rebuilt, levels

The 140 MHz run took 36 minutes (2,188 s) on four threads, its first 21
minutes beside the 120 MHz run and the rest beside ``.ci/run``, and gave
SIGNOFF PASS with 31 checks passed, lock and record (19 of 19) among them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  routing      6 of 6 items passed, 936 s
   PASS  crossings    9 of 9 items passed, 951 s
   PASS  equiv        6 of 6 items passed, 1298 s
   PASS  lvs          11 of 11 items passed, 1577 s
   PASS  parasitics   3 of 3 items passed, 1611 s
   PASS  electrical   28 of 28 items passed, 1612 s
   PASS  corners      15 of 15 items passed, 1613 s
   PASS  slack        57 of 57 items passed, 1614 s
   PASS  antenna      1 of 1 items passed, 1617 s
   PASS  rtl          6 of 6 items passed, 1620 s
   PASS  bench        16 of 16 items passed, 1622 s
   PASS  power        4 of 4 items passed, 1646 s
   PASS  placement    3 of 3 items passed, 1680 s
   PASS  coverage     3 of 3 items passed, 1682 s
   PASS  drc          3 of 3 items passed, 1754 s
   PASS  grid         7 of 7 items passed, 1782 s
   PASS  macros       11 of 11 items passed, 1825 s
   PASS  constrained  26 of 26 items passed, 1864 s
   PASS  clocks       24 of 24 items passed, 1864 s
   PASS  exceptions   3 of 3 items passed, 1864 s
   PASS  sdc          33 of 33 items passed, 1864 s
   PASS  gatesim      24 of 24 items passed, 1895 s
   PASS  mutants      2 of 2 items passed, 2058 s
   PASS  ir           2 of 2 items passed, 2082 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 100 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS karri_cmp-140: 31 passed; not applicable: frozen, rebuilt, levels

Released database
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File (under ``build/flow/results/ihp-sg13g2/karri_cmp/base/``)
     - SHA-256
   * - ``6_final.odb``
     - ``e52681c005dc9612194402c8ce5e20000c2c5f8ef6cf826900685d4793f22ca2``
   * - ``6_final.gds``, as written
     - ``877878132e7541f4dd72c237964161450bbef76802f99d2823adef084a11f5ed``
   * - ``6_final.gds`` with its header dates zeroed (``make gds-hash``)
     - ``a7b2396658b27a00a6730e196d01f1e8bba1f1aebf5f0bf4ab2ddffbce9b84ae``
   * - ``1_2_yosys.v`` (synthesized netlist)
     - ``ab692684fb79d31e142f410389ad14a4854b61b43b84616b0710bd20b3746743``

Power
~~~~~

Power at the typical corner, from one ``signoff run --only power`` of each
workload and grade on v15 within ``make signoff``. Standard cells are the
total less the SRAMs.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells, 120 MHz (mW)
     - Clock network, 120 MHz (mW)
     - Share of full load
     - Standard cells, 140 MHz (mW)
     - Share of full load
   * - full load
     - 29.903
     - 10.595
     - 100%
     - 34.754
     - 100%
   * - idle
     - 1.700
     - 1.523
     - 5.7%
     - 1.967
     - 5.7%
   * - partial load
     - 15.947
     - 6.108
     - 53.3%
     - 18.496
     - 53.2%

The limit at full load is 30.4 mW at 120 MHz, 0.50 mW above v15's figure.
Release 1.2 gave 28.977 mW; the clock path slew repair's repeaters took
0.70 mW of the difference (v13 to v14, ``runs/clock_slew.rst``).

What changed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The 140 MHz grade, its constraints and the flow's repair to 7.143 ns;
  the predictor and the descriptor FIFO restructured without moving a
  register (``runs/speed_grade.rst``, ``runs/rtl_freeze.rst``).
* The own check of the grid's DC current density and the full-load power
  limit in ``make power-ratios`` (``runs/current_density.rst``).
* The frame start error bench and its fault (``tests/bench/``).
* The clock path slew repair and ``make clock-slew``
  (``runs/clock_slew.rst``).
* The port registers placed again on the global routes after the clock slew
  repair (``runs/port_skew.rst``).

The earlier tags were recreated in this checkout, which did not carry them,
as annotated tags on the release commits that this record names: ``v1.0`` on
a1e0480, ``v1.1`` on cc31f36 and ``v1.2`` on c68dfda.
