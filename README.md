# Karri-CMP

Karri-CMP is the four-lane, error-bounded frame compressor of the XFEL imager
back-end ASIC. It takes four 16-bit pixels per cycle at 120 MHz, quantizes
each against its noise class, codes it with a context-adaptive Rice coder and
sends length-headed packets on one 64-bit valid/ready stream, while a rate
loop moves the quantizer step row by row to fit the optical link. It is one
flat block, `karri_cmp`, on IHP SG13G2, with eight two-port SRAM macros,
38,166 logic cells at `CONTEXTS` = 8 and 2.34 nF of decap.

![Routed block](runs/images/karri_cmp_route.png)

The block is **signed off** at release 1.1. One `make signoff` on a fresh
clone of commit e8f0ab6, with `build/` a link to an empty folder and the
clone unchanged for the whole run, gave **SIGNOFF PASS** at `karri_cmp`
(30 checks passed, and frozen, rebuilt, levels and record, which wrote
`runs/signoff.csv`, had nothing to judge). This is the v11 run of
`runs/power_grid.rst`, and every figure below comes from it unless its row
says otherwise. The figures that are not targets, such as power by workload,
are kept in `runs/release.rst`.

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
  limits (0.8 ns data, 0.23 ns clock) and the fanout limit of 8.
- Closure (`runs/closure.rst`). Wire parasitics are fitted to sign-off's
  extraction, and repair margins are derived from what differs. Clock nets
  are bounded, and scan ends and the pixel port registers' subtrees are moved
  to the clock's mean arrival. Slew and setup are repaired again after global
  routing. The routed database meets every sign-off check without an ECO.
- Power delivery (`runs/power_grid.rst`, `doc/floorplan.rst`). The SRAM
  grid's halo no longer takes the via stacks of the row above the line
  buffers, and `make rail-reach` holds every rail point within 75.6 um of
  Metal1 of a via stack. 70,484 decap cells (2.34 nF) are placed before
  detailed routing where the grid's analysis finds the largest drop.
- `make signoff` from a fresh clone rebuilds the block and the views and
  gives SIGNOFF PASS. The project's own checks pass on the same database
  (scan shift 17 of 17 chains, the four-state reset check 5 of 5 with
  `out_data` judged on 220 beats, gate share 99.6%, the power ratios 2 of 2
  and rail reach 2 of 2).
- Release 1.0 and release 1.1 (see Release).

Open: nothing in `signoff/pending`. These are noticed and left as they are:

- Margins are small. Setup is +0.048 ns on the path from the configuration
  registers through rate control's comparisons into `hold_q` (about 23
  cells, with no spare cycle), and hold is +0.021 ns. The decap adds
  capacitance under the wires that the flow's wire estimate does not model,
  so the flow repairs setup after global routing with a 0.3 ns margin
  (`runs/power_grid.rst`).
- The flow's port budgets count from a reference register picked after the
  tree, which has drifted up to 103 ps from the registers' mean by the end
  of the flow. Sign-off picks its own at each corner. A per-corner pick in
  the flow would gain at most 2.3 ps and is not possible in one session
  (`runs/port_reference.rst`).
- A stricter antenna reading of the v11 GDS than the kit's deck gives
  (every net with a diode left out, the rest judged without protection), run
  once by hand and not a sign-off check, found no net over the limit of
  200. The worst unprotected nets read 198.9 (`runs/antenna_strict.rst`).
- Hold repair adds about 1,720 delay cells.
- The locked limits plan 64,000 cells where the requirements plan about
  32,000. The size check passes either way.
- A rebuild reproduces `6_final.odb` and the netlist byte for byte, but not
  the GDS file's hash, because KLayout writes the time into every header.
  `make gds-hash` gives the hash with the dates zeroed (`runs/release.rst`).

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests (pytest), the sign-off command on the RTL
and its bench (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow
through global placement, `signoff run --early` on the placed database and
the project's floorplan and scan check. `.ci/run` on a fresh clone of commit
e8f0ab6 with an empty HOME passed in 15.7 minutes on this machine.

    make signoff

This rebuilds the block from a clean checkout to GDS, writes the hand-off
views into `build/views/`, runs the whole sign-off with `--record`, the two
extra power workloads, the power table and the project's own checks, and
fails unless the whole run gives SIGNOFF PASS. On release 1.1's layout it
took 126 minutes (7,580 s). Its time moves with the machine's load and with
the layout, and `runs/release.rst` gives the time of each run.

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
| `tests/` | model tests, the generated golden case, bad inputs for the project's own checks |
| `constraints/` | SDC by mode (func, shift, capture) and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each deciding run |
