# Karri-CMP

Karri-CMP is the four-lane, error-bounded frame compressor of the XFEL imager
back-end ASIC. It takes four 16-bit pixels per cycle at 120 MHz, quantizes
each against its noise class, codes it with a context-adaptive Rice coder and
sends length-headed packets on one 64-bit valid/ready stream, while a rate
loop moves the quantizer step row by row to fit the optical link. It is one
flat block, `karri_cmp`, on IHP SG13G2, with eight two-port SRAM macros,
38,166 logic cells at `CONTEXTS` = 8 and 2.34 nF of decap.

| Routed block | Placement by unit |
|---|---|
| ![Routed block](runs/images/karri_cmp_route.png) | ![Placement by unit](runs/images/karri_cmp_units.png) |

The block is **signed off** at release 1.1: one `make signoff` on a fresh
clone of commit e8f0ab6, with `build/` a link to an empty folder and the
clone unchanged for the whole run, gave **SIGNOFF PASS** at `karri_cmp`
(30 checks passed, and frozen, rebuilt, levels and record, which wrote `runs/signoff.csv`, had nothing to judge). This is the v11 run of `runs/power_grid.rst`, and every figure
below comes from it unless its row says otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| 120 MHz at slow_1p08V_125C with 5% OCV, setup | +0.048 ns (rate control's `hold_q` from the budget register), met in every mode and corner | whole run, v11 |
| Hold at slow, typical and fast | +0.021 ns worst (fast corner, shift mode), met in every mode and corner | whole run, v11 |
| Port registers within 0.5 ns of the clock's mean arrival | 0.307 ns at slow (0 of 207 port registers over); clock slew 61 ps at typical against 150 | whole run, v11 |
| Transition, capacitance and fanout limits | 0 pins over; worst data transition 0.489 ns at a bank input (limit 0.595), worst capacitance 46.0 of 64 fF, fanout 8 of 8 | whole run, v11 |
| Starting utilization 52%, outline fixed at RTL freeze | 2,207.52 x 1,379.70 um (3.0457 mm2, north edge 1.600 times the depth) | whole run, v11 (goals), `runs/rtl_freeze.rst` |
| Static IR drop within 3% per rail | 0.22% on VDD, 0.16% on VSS (release 1.0: 0.21% and 1.64%) | whole run, v11 |
| Idle standard-cell power at most 15% of full load | 7.1% (2.983 of 42.238 mW) over the idle spell alone | `--only power` runs in `make signoff`, v11 |
| Partial load at most 58% of full load | 53.4% (22.551 of 42.238 mW) | the same |
| At least 90% of flops behind clock gates | 99.6% (6,904 of 6,931 flops) | `make gate-share` in `make signoff`, v11 |
| Throughput, one frame in 32,768 cycles | 32,768, the sustained frame period over eight frames, each under the lag bound of 4,544 cycles | bench workload, whole run, v11 |
| Input register to bank write at most 13 cycles | 10 cycles (11 for the second of two words) | `doc/interface.rst` |
| Planned about 32,000 standard cells, CONTEXTS 8 to 24 | 40,602 cells in the synthesized netlist, 38,166 of them logic cells, buffers and ties aside, at CONTEXTS = 8, the smallest legal value (the locked limit plans 64,000; the reasons are in `runs/sizing.rst`) | whole run, v11 (`size`) |
| Bench, mutants, coverage, gate simulation | 12 runs of 16 directed tests; mutants 30 of 30 and 20 of 20; 100% of lines and branches; 24 of 24 gate simulations | whole run, v11 |
| DRC and LVS (IHP decks, no waiver) | DRC 0 violations (2,202 s, decap cells included); LVS 11 of 11 | whole run, v11 |

Power at the typical corner, one `signoff run --only power` of each
workload in `make signoff` on the v11 database, averaged over the window
that the specification's section Power workloads defines; the SRAMs' share
rests on their typical model, so the totals are estimates:

| Workload | Total (mW, estimate) | Macros (mW, estimate) | Standard cells (mW) | Share of full load |
|---|---|---|---|---|
| full load (`+test=workload`), whole run | 56.84 | 14.60 | 42.238 | 100% |
| idle (`+test=idle`), the 16,000-cycle idle spell | 2.98 | 0.00 | 2.983 | 7.1% (limit 15%) |
| partial load, lanes 0 and 1 (`+test=partial`), whole run | 29.30 | 6.75 | 22.551 | 53.4% (limit 58%) |

Release 1.0 averaged idle over the whole idle run, which ended with four
rows at full rate on every lane and the drain of the stream, and gave 14.9%
(6.283 of 42.180 mW). On the release 1.0 database the idle spell alone gives
7.0% (2.944 mW, `runs/power_workloads.rst`).

## Status

Closed:

- Specification, interface guide, review table, clock plan and integration
  guide (`doc/`); the bit-exact reference model and the ring frame model with
  their tests, and the golden case.
- The whole RTL at full size, frozen at e6cc652 and changed since only for
  the reasons listed in `runs/rtl_freeze.rst`.
- The testbench's throughput figure is the sustained frame period over eight
  frames, printed only when every frame arrives whole, bit-exact and within
  a lag bound that the specification derives. Every run prints its power
  window, and sign-off averages each workload's activity over it.
- Constraints by mode with a reason beside every exception, with transition
  limits (0.8 ns data, 0.23 ns clock) and the fanout limit of 8.
- Closure (`runs/closure.rst`): wire parasitics fitted to sign-off's
  extraction and repair margins derived from what differs; bounded clock
  nets; scan ends and the pixel port registers' subtrees moved to the
  clock's mean arrival; slew and setup repaired again after global routing.
  The routed database meets every sign-off check without an ECO.
- Power delivery (`runs/power_grid.rst`, `doc/floorplan.rst`): the SRAM grid's
  halo no longer takes the via stacks of the row above the line buffers, and
  `make rail-reach` holds every rail point within 75.6 um of Metal1 of a via
  stack; 70,484 decap cells (2.34 nF) are placed before detailed routing
  where the grid's analysis finds the largest drop.
- `make signoff` from a fresh clone rebuilds the block and the views and
  gives SIGNOFF PASS (time below); the project's own checks pass on the same
  database: scan shift 17 of 17 chains, the four-state reset check 5 of 5 (`out_data` judged on 220 beats), gate share 99.6%, the power ratios 2 of 2 and rail reach 2 of 2.
- Release 1.0 and release 1.1 (see Release).

Open: nothing in `signoff/pending`. Noticed and left as they are:

- Margins are small: setup +0.048 ns on the path from the configuration
  registers through rate control's comparisons into `hold_q` (about 23
  cells, with no spare cycle), and hold +0.021 ns. The decap adds capacitance
  under the wires that the flow's wire estimate does not model, so the flow
  repairs setup after global routing with a 0.3 ns margin
  (`runs/power_grid.rst`).
- The flow's port budgets count from a reference register picked after the
  tree, which has drifted up to 103 ps from the registers' mean by the end
  of the flow; sign-off picks its own at each corner. A per-corner pick in
  the flow would gain at most 2.3 ps and is not possible in one session
  (`runs/port_reference.rst`).
- A stricter antenna reading of the v11 GDS than the kit's deck gives
  (every net with a diode left out, the rest judged without protection), run
  once by hand and not a sign-off check, found no net over the limit of
  200; the worst unprotected nets read 198.9 (`runs/antenna_strict.rst`).
- Hold repair adds about 1,720 delay cells.
- The locked limits plan 64,000 cells where the requirements plan about
  32,000; the size check passes either way.
- A rebuild reproduces `6_final.odb` and the netlist byte for byte, but not
  the GDS file's hash, because KLayout writes the time into every header;
  `make gds-hash` gives the hash with the dates zeroed (`runs/release.rst`).

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests (pytest), the sign-off command on the RTL
and its bench (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow
through global placement, `signoff run --early` on the placed database and
the project's floorplan and scan check. `.ci/run` on a fresh clone of commit
e8f0ab6 with an empty HOME passed in 15.7 minutes on this machine.

`make signoff` rebuilds the block from a clean checkout to GDS, writes the
hand-off views into `build/views/`, runs the whole sign-off with `--record`,
the two extra power workloads, the power table and the project's own checks,
and fails unless the whole run gives SIGNOFF PASS. Its time moves with the
machine's load and with the layout. On release 1.0's layout it took 98
minutes (5,874 s, v9) and 101 minutes (6,038 s, v10) with other runs beside
it, and 9,800 s in a third run on a fresh clone of 19f163d, made as a
release check on a machine with other runs beside it, where DRC alone took
3,734 s. On release 1.1's layout (v11, 15 cores, with other runs beside it)
it took 126 minutes (7,580 s): the flow 74 minutes on eight
threads, of which detailed routing with the decap cells 44, and the
whole sign-off run 37 minutes on eight, DRC the longest check at
2,202 s. `make read-views` reads the views back (`doc/integration.rst`).
`make eco` runs an ECO on the routed database as a flow variant of its own;
the signed-off database needed none.

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, ngspice (`make decap-cap`), the IHP SG13G2 PDK in
`$PDK_ROOT`, and Python 3 with NumPy (`make rc-compare`). `.ci/run` installs
pytest into a virtual environment under `build/`.

## Release

| Release | Commit and tag | Database | What changed |
|---|---|---|---|
| 1.0 | a1e0480, `v1.0` | v9 (v10 rebuilt it byte for byte) | first signed-off block |
| 1.1 | cc31f36, `v1.1` | v11 | the SRAM grid's halo gives the row above the line buffers its via stacks back (VSS drop 1.64% to 0.16%); 2.34 nF of decap before detailed routing, with a setup repair after global routing that allows for its capacitance; the power workloads defined in the specification and idle averaged over the idle spell alone (7.1%); the four-state reset check judges `out_data`; layout picture redrawn |

Release 1.1 is commit cc31f36, tagged `v1.1` (annotated), which adds its record. `signoff run
signoff/karri_cmp.toml --release` on the v11 database gave **SIGNOFF PASS**
(31 checks passed, the record of `runs/signoff.csv` among them; frozen,
rebuilt and levels not applicable), in 22 minutes; `runs/release.rst` holds both releases' records beside each
other. Release 1.0 is commit a1e0480, tagged `v1.0`; `.ci/run` on a fresh
clone of it passed again during the work on 1.1 (13.7 minutes).
`make views` builds the hand-off views into `build/views/` from a clean
checkout, as `make signoff` does: GDS, LEF, slow and fast Liberty, the
netlist with and without supplies, slow and fast SPEF, one SDC per mode, the
pin table and the power table. `doc/integration.rst` is the integration
guide, with what was read back from the views.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface guide, floorplan and clock plan, review table, integration guide |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model in Python |
| `tests/` | model tests, the generated golden case, bad inputs for the own checks |
| `constraints/` | SDC by mode (func, shift, capture) and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each deciding run |
