# Karri-CMP

Karri-CMP is the four-lane, error-bounded frame compressor of the XFEL imager
back-end ASIC. It takes four 16-bit pixels per cycle at 120 MHz, quantizes
each against its noise class, codes it with a context-adaptive Rice coder and
sends length-headed packets on one 64-bit valid/ready stream, while a rate
loop moves the quantizer step row by row to fit the optical link. It is one
flat block, `karri_cmp`, on IHP SG13G2, with eight two-port SRAM macros,
38,166 logic cells at `CONTEXTS` = 8 and 2.44 nF of decap. Release 1.3,
in progress, adds a 140 MHz speed grade on the same layout (section Release
1.3 in progress below). It is not signed off yet.

![Routed block](runs/images/karri_cmp_route.png)

The block is **signed off** at release 1.2. One `make signoff` on a fresh
clone of commit f932d6e, with `build/` a link to an empty folder and the
clone unchanged for the whole run, gave **SIGNOFF PASS** at `karri_cmp`
(30 checks passed, and frozen, rebuilt, levels and record, which wrote
`runs/signoff.csv`, had nothing to judge). This is the v12 run of
`runs/clock_power.rst`, and every figure below comes from it unless its row
says otherwise. The figures that are not targets are kept in
`runs/release.rst`.

| Target (specification) | Measured | Run |
|---|---|---|
| 120 MHz at slow_1p08V_125C with 5% OCV, setup | +0.585 ns (lane 3's quantizer into its predictor), met in every mode and corner | whole run, v12 |
| Hold at slow, typical and fast | +0.016 ns worst (fast corner, a scan hop in the ring node), met in every mode and corner | whole run, v12 |
| Port registers within 0.5 ns of the clock's mean arrival | 0.353 ns at slow (0 of 209 port registers over); clock slew 107 ps at typical against 150 | whole run, v12 |
| Transition, capacitance and fanout limits | 0 pins over in sign-off's check; worst data transition 0.745 ns at a scan input (limit 0.8), worst capacitance 47.3 of 64 fF, fanout 8 of 8. Sign-off's check does not judge the SDC's 0.23 ns clock path limit, which was not checked on v12 (section Clock path slew) | whole run, v12 |
| Starting utilization 52%, outline fixed at RTL freeze | 2,207.52 x 1,379.70 um (3.0457 mm2, north edge 1.600 times the depth) | whole run, v12 (goals), `runs/rtl_freeze.rst` |
| Static IR drop within 3% per rail | 0.13% on VDD, 0.12% on VSS | whole run, v12 |
| Idle standard-cell power at most 15% of full load | 4.4% (1.270 of 28.977 mW) over the idle spell alone | `--only power` runs in `make signoff`, v12 |
| Partial load at most 58% of full load | 52.5% (15.201 of 28.977 mW) | the same |
| At least 90% of flops behind clock gates | 99.6% (6,904 of 6,931 flops) | `make gate-share` in `make signoff`, v12 |
| Throughput, one frame in 32,768 cycles | 32,768, the sustained frame period over eight frames | bench workload, whole run, v12 |
| Input register to bank write at most 13 cycles | 10 cycles (11 for the second of two words) | `doc/interface.rst` |
| Planned about 32,000 standard cells, CONTEXTS 8 to 24 | 40,602 cells in the synthesized netlist, 38,166 of them logic cells, buffers and ties aside, at CONTEXTS = 8, the smallest legal value (the reasons are in `runs/sizing.rst`). The locked `cells` figure of 64,000 is a ceiling at twice that estimate, not a planned count, and the size check allows 1.5 times the figure (96,000) | whole run, v12 (`size`) |
| Bench, mutants, coverage, gate simulation | 16 of 16 bench items; mutants 30 of 30 and 20 of 20; 100% of lines and branches; 24 of 24 gate simulations | whole run, v12 |
| DRC and LVS (IHP decks, no waiver) | DRC 0 violations (2,952 s, decap cells included); LVS 11 of 11 | whole run, v12 |
| Release 1.2: standard-cell power at full load at most 33.8 mW | 28.977 mW (release 1.1: 42.238) | whole run, v12 (`power`) |
| Release 1.2: clock network at most 60% of release 1.1's 22.678 mW | 9.693 mW, 42.7% | the same |
| Release 1.2: fewer hold delay cells than release 1.1 (1,756) | 314 (113 on scan shift hops, 92 functional, 55 at output ports, 18 on macro inputs, 36 on paths no mode times) | `make hold-cells` in `make signoff`, v12 |

## Release 1.3 in progress

Release 1.3 adds a 140 MHz speed grade on the same layout: the variant
`karri_cmp-140` (`-D grade=-140`) of the sign-off configuration runs `clk`
at 7.143 ns in the func mode and changes nothing else, and the flow repairs
to it (`runs/speed_grade.rst`). One `make signoff` on a fresh clone of
commit 6286557 (v13) built the database and judged both grades on it. It is
**not signed off**: both whole runs find lane 0's input registers 0.564 ns
before the registers' mean clock arrival at slow, where the specification
allows 0.5 ns. The port register ECO that would delay their clocks
(`make eco-port-skew`) finds those three registers, but its in-place routing
stops with DRT-1010 on this database. The item is listed in `signoff/pending`
with its figure, so a whole run reports it as open, and it is still unmet.
Release 1.2 stays the signed-off release, and `make signoff` at this commit
fails, since only SIGNOFF PASS is signed off. One `make signoff` on a fresh
clone of 852bfe8, with the item listed, rebuilt the same database and
measured the same 0.564 ns. Both whole runs ended with SIGNOFF OPEN, the own
checks and the views' read-back passed, and the target exited non-zero after
7,802 s (`runs/speed_grade.rst`).

The clock path slew repair (section Clock path slew) rebuilt the database
as v14, in one `make signoff` on a fresh clone of commit fdc843e (8,981 s).
Both whole runs again gave SIGNOFF OPEN, 28 passed and `clocks` open on the
same item, now **0.619 ns** (4 of 211 port registers over), and the target
exited non-zero. The v14 figures are in the table of that section and in
`runs/clock_slew.rst`; the table below is v13's.

| Target (specification) | 120 MHz grade (`karri_cmp`) | 140 MHz grade (`karri_cmp-140`) |
|---|---|---|
| Setup at slow_1p08V_125C with 5% OCV | +1.441 ns (lane 3's multiply; release 1.2: +0.585) | +0.251 ns (the same path) |
| Hold in every mode at slow, typical and fast | +0.061 ns (shift, fast) | +0.061 ns (func, fast) |
| Port registers within 0.5 ns of the mean arrival | **0.564 ns, not met** (lane 0's `unit_enable`, `input_stage.sof` and `input_stage.valid`, 3 of 211) | the same registers, not met |
| Full-load standard-cell power at 120 MHz at most 30.4 mW | 29.160 mW (43.758 mW in all less 14.599 mW in the SRAMs; clock network 9.828 mW) | at 140 MHz, for information: 33.889 mW (50.745 mW in all) |
| Clock slew, electrical limits, IR, DRC, LVS | 106.6 ps at typical; pass; 0.16%; pass; pass | 106.6 ps; pass; 0.19%; pass; pass |
| Verdict of the whole run | SIGNOFF FAIL (29 passed, clocks failed); SIGNOFF OPEN (28 passed, clocks open) at 852bfe8 | the same |

Every figure in this table is from the v13 whole runs of that `make
signoff`, except the verdict at 852bfe8, which is from the run named above
(`runs/speed_grade.rst`). Idle and partial load at 120 MHz are
1.338 mW (4.6%) and 15.285 mW (52.4%) of standard-cell power, within 15%
and 58%, and at 140 MHz the three workloads give 33.889, 1.545 and 17.727
mW. The stricter antenna reading of the v13 GDS gives a worst
cumulative ratio of 200.3 on a net without a diode, four gate polygons over
200 and none over 220, which the sign-off command's notes for this kit
allow (`runs/antenna_strict.rst`). The new check of the grid's DC current
density against the SG13G2 Process Specification, section Maximum Current
Densities, passes on v13 at 20% of the limit at most
(`runs/current_density.rst`).

## Clock path slew

The constraints limit the transition on clock paths to 0.23 ns
(`set_max_transition -clock_path 0.23 [all_clocks]` in
`constraints/common.sdc`). The timer keeps that limit but holds no pin to
it, so sign-off's `electrical` check passed while clock pins were over it,
and the flow's repairs did not work to it. A check of commit 0c8af5d from a
clean checkout found, in both grades:

- `karri_cmp:electrical:slew/func/slow_1p08V_125C`: 50 pins over; worst `clkbuf_r_1000/A` 0.4615 ns, `clkbuf_r_1013/A` 0.4603 ns
- `karri_cmp:electrical:slew/func/typ_1p20V_25C`: 20 pins over; worst 0.3804 and 0.3792 ns
- `karri_cmp:electrical:slew/func/fast_1p32V_m40C`: 8 pins over; worst 0.3294 and 0.3283 ns
- the same in the shift and capture modes, and in `karri_cmp-140`

`make clock-slew` (`scripts/clock_slew.py`, one session a mode and corner
on sign-off's extraction, part of `make own-checks` and so of `make
signoff`) now holds every clock pin to the SDC's limit. On the v13 database
it gave the same worst pins and figures (69, 31 and 14 pins, counting 19, 11
and 6 antenna diode inputs). The flow mends the tree to the limit
(`flow/clock_slew.tcl`): drivers grow, long wires get repeaters halfway, and
overloaded drivers are split, on the placement estimate after the tree is
built and on the global routes after global routing, once before and once
after the repairs and the antenna repair. Causes, trials and the
calibration of the global route target are in `runs/clock_slew.rst`.

On v14 (`make signoff` on a fresh clone of fdc843e), `make clock-slew`
passed 12 of 12 sessions: no clock pin over 0.23 ns, worst 0.1759 ns at
slow, 0.1128 ns at typical and 0.0903 ns at fast, in every mode of both
grades. None of the items above is missed, so the known issues list none of
them. `make clock-slew-fault` fails the check on v14 with the clock pin's
first buffer swapped to `sg13g2_buf_1`.

| Figure, v14 whole runs | 120 MHz grade | 140 MHz grade |
|---|---|---|
| Clock pins over 0.23 ns (`make clock-slew`) | 0 (worst 0.1759 ns at slow) | 0 |
| Setup at slow | +1.503 ns | +0.313 ns |
| Hold | +0.048 ns | +0.048 ns |
| Port skew (listed as open) | **0.619 ns, not met** (v13 0.564) | the same |
| Standard-cell power at full load (limit 30.4 mW at 120 MHz) | 29.863 mW (v13 29.160); clock network 10.550 mW | 34.707 mW, for information |
| Idle and partial load (limits 15% and 58%) | 5.6% and 53.3% | -- |
| Clock-pin slew at typical, electrical, IR, DRC, LVS | 103.5 ps; pass; 0.16%; pass; pass | 103.5 ps; pass; 0.19%; pass; pass |

The repeaters cost 0.70 mW of standard-cell power at full load, which
leaves 0.54 mW under the limit, and lane 0's input registers arrive
0.055 ns further from the mean, so the open port skew item is further from
its bar.

## Status

Closed:

- Specification, interface guide, review table, clock plan and integration
  guide (`doc/`), the bit-exact reference model and the ring frame model with
  their tests, and the golden case.
- The whole RTL at full size, frozen at e6cc652 and changed since only for
  the reasons listed in `runs/rtl_freeze.rst`.
- The testbench's throughput figure is the sustained frame period over eight
  frames, printed only when every frame arrives whole, bit-exact and within
  a lag bound that the specification derives. Every run prints its power
  window, and sign-off averages each workload's activity over it.
- Constraints by mode with a reason beside every exception, with transition
  limits (0.8 ns data, 0.23 ns clock) and the fanout limit of 8. The timer
  applies the 0.23 ns clock path limit to no pin, so sign-off's `electrical`
  check does not judge it. The flow's clock slew repair works to it and
  `make clock-slew` checks it (section Clock path slew).
- Closure (`runs/closure.rst`). Wire parasitics are fitted to sign-off's
  extraction, and repair margins are derived from what differs. Clock nets
  are bounded, the port registers' branches are delayed to near the clock's
  mean arrival, and scan ends are chosen near it. Slew and setup are repaired again after global
  routing. The routed database meets every sign-off check without an ECO.
- Power delivery (`runs/power_grid.rst`, `doc/floorplan.rst`). The SRAM
  grid's halo no longer takes the via stacks of the row above the line
  buffers, and `make rail-reach` holds every rail point within 75.6 um of
  Metal1 of a via stack. 73,287 decap cells (2.44 nF) are placed before
  detailed routing where the grid's analysis finds the largest drop.
- `make signoff` from a fresh clone rebuilds the block and the views and
  gives SIGNOFF PASS. The project's own checks pass on the same database
  (scan shift 17 of 17 chains, the four-state reset check 5 of 5 with
  `out_data` judged on 220 beats, gate share 99.6%, the power ratios 2 of 2
  and rail reach 2 of 2).
- Clock power (`runs/clock_power.rst`, `doc/floorplan.rst`). The core
  clock's tree is the project's own: leaves of at most 8 registers under
  each gate, every buffer sized from `sg13g2_buf_2` up to its load, and the
  early register branches delayed by chains of `sg13g2_buf_1` behind their
  gates, with port branches held near the mean. The scan chains are taken
  one clock net at a time. The clock plan was reviewed again (rows 15 to 20
  of `doc/design_review.rst`).
- The floorplan and scan check that CI runs on the placed design fails when
  no chain is stitched, and `make scan-chain-fault` shows it failing on a
  global placement whose hook did not run (`runs/own_checks.rst`).
- The frame start error bench (`tests/bench/`, `make sof-bench`) checks
  the specification's section Frame start errors (Missing sof) at the ports:
  only the first pixel without sof after a complete frame sets the sticky
  sof-error bit. It fails on `tests/faults/framer_missing_sof.patch`, a
  lane framer whose every pixel of such a run sets the bit again, which the
  top-level bench passes; sign-off's `faults` check applies the patch.
- Clock path slew (section Clock path slew): the flow's repair and `make
  clock-slew`, 12 of 12 on v14; it fails on v13, on v14a (86debb2, one pin
  at 0.2428 ns) and on its bad input.
- Release 1.0, release 1.1 and release 1.2 (see Release).

Open, in `signoff/pending`:

- `karri_cmp:clocks:port_skew/func/slow_1p08V_125C/clk`, in both grades:
  lane 0's `unit_enable` and input registers are clocked 0.619 ns before the
  port registers' mean arrival at slow, against 0.5 ns (4 of 211 over, v14;
  v13 0.564 ns, 3 of 211). It is release 1.3 work (section Release 1.3 in
  progress).

Known issues: none. The clock path slew items of section Clock path slew
are met on v14.

These are noticed and left as they are:

- Hold slack is +0.016 ns, on a scan hop in the ring clock's domain at the
  fast corner, whose tree the flow's stock builder still builds.
- A stricter antenna reading of the v12 GDS than the kit's deck gives
  (every net with a diode left out, the rest judged without protection), run
  by hand and not a sign-off check, found two cells over the limit of 200
  (201.4 and 201.2, the hold delay cells on `pix0_data[14]` and
  `pix0_data[15]` beside their pins) and none over 220. The sign-off
  command's notes for this kit allow a ratio of up to 220 in this reading,
  and the earlier aim of 90% of the limit is withdrawn
  (`runs/antenna_strict.rst`). Sign-off's `antenna` check passes.
- The flow now reads the constraints again before the repair after global
  routing. Its port budget reference register lies 31.8 ps before the
  registers' mean at slow at sign-off (the ring clock's 4.1 ps after it),
  against 122.5 and 100.0 ps before it in release 1.1 (`make
  port-reference`, `runs/port_reference.rst`). Sign-off picks its own
  reference at each corner.
- The clock slew at typical rose from 61 to 107 ps (bar 150), because the
  tree's leaf buffers are now the smallest that meet 0.15 ns at slow.
- Dynamic droop with the decap was not simulated.
- Sign-off's `electrical` check does not judge the SDC's `-clock_path`
  limit, because the timer applies it to no pin. `make clock-slew` stands
  in for that part. No `tool:` row was added to `signoff/pending`, since
  sign-off reports those items as passing and a pending row names a failing
  item. Releases 1.0 to 1.2 were never checked against that limit.
- Sign-off's coverage check gives 99.7% of lines and 99.4% of branches at
  this commit and at ad5593a (`--only coverage`; bar 90%), where the v12
  whole run gave 100%: the descriptor fill's case arms for a pop with two or
  three words added (`rtl/lane_descriptor_fifo.sv`, lines 130 and 131),
  added by the release 1.3 rewrite at 422b4f0, are not reached by either
  bench.
- A rebuild reproduces `6_final.odb` and the netlist byte for byte, but not
  the GDS file's hash, because KLayout writes the time into every header.
  `make gds-hash` gives the hash with the dates zeroed (`runs/release.rst`).
- The bench at tag `v1.0` differs from the locked bench (release 1.1 changed
  the idle run), so `signoff lock` fails at that tag, as recorded in
  `runs/release.rst`. Nothing at the tag was changed.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests (pytest), the sign-off command on the RTL
and its benches (`lock`, `design`, `bench`, `coverage`, `mutants`, `faults`),
the frame start error bench (`make sof-bench`), the flow through global
placement, `signoff run --early` on the placed database and
the project's floorplan and scan check. `.ci/run` on a fresh clone of commit
fdc843e with an empty HOME passed in 13 minutes (788 s) on this machine,
beside a `make signoff` run.

    make signoff

This rebuilds the block from a clean checkout to GDS, writes the hand-off
views into `build/views/`, runs the whole sign-off in both grades with
`--record`, the extra power workloads, the power table and the project's own
checks, and fails unless both whole runs give SIGNOFF PASS (SIGNOFF OPEN
fails it too). It also writes the clock
power by kind (`make clock-power`), the hold delay cells by class
(`make hold-cells`) and the port reference's distance from the mean
(`make port-reference`). The own checks include `make clock-slew`. On release 1.2's layout it took 163 minutes (9,760 s).
Its time moves with the machine's load and with the layout, and
`runs/release.rst` gives the time of each run.

`make views` builds the hand-off views into `build/views/` from a clean
checkout, as `make signoff` does. They are GDS, LEF, slow and fast Liberty,
the netlist with and without supplies, slow and fast SPEF, one SDC per mode,
the pin table and the power table. `make read-views` reads the views back,
and `doc/integration.rst` is the integration guide, with what was read back.
`make eco` runs an ECO on the routed database as a flow variant of its own.
The signed-off database needed none.

The project needs these installed tools: the `signoff` command (the
project's sign-off, and only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, ngspice (`make decap-cap`), the IHP SG13G2 PDK in
`$PDK_ROOT`, and Python 3 with NumPy (`make rc-compare`). `.ci/run` installs
pytest into a virtual environment under `build/`.

## Release

| Release | Commit | Tag | Database | Summary |
|---|---|---|---|---|
| 1.0 | a1e0480 | `v1.0` | v9 (v10 rebuilt it byte for byte) | first signed-off block |
| 1.1 | cc31f36 | `v1.1` (annotated) | v11 | power grid and decap, power workloads, reset check |
| 1.2 | c68dfda | `v1.2` (annotated) | v12 | clock network power recovery |

`runs/release.rst` holds the record of each release. It gives the release
run of `signoff run --release` on the released database with its verdict, the
times of `make signoff`, the database's hashes, the power figures and what
changed from the release before.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface guide, floorplan and clock plan, review table, integration guide |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model in Python |
| `tests/` | model tests, the generated golden case, the frame start error bench, bad inputs for the project's own checks and benches |
| `constraints/` | SDC by mode (func, shift, capture) and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each deciding run |
