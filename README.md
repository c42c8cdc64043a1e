# Karri-CMP

Karri-CMP is the four-lane, error-bounded frame compressor of the XFEL imager
back-end ASIC. It takes four 16-bit pixels per cycle at 120 MHz, quantizes
each against its noise class, codes it with a context-adaptive Rice coder and
sends length-headed packets on one 64-bit valid/ready stream, while a rate
loop moves the quantizer step row by row to fit the optical link. It is one
flat block, `karri_cmp`, on IHP SG13G2, with eight two-port SRAM macros and
38,166 logic cells at `CONTEXTS` = 8.

![Routed block](runs/images/karri_cmp_route.png)

The block is **signed off**: one `make signoff` on a fresh clone of main,
with `build/` a link to an empty folder, gave **SIGNOFF PASS** at
`karri_cmp`. The clone was made at commit e1d6799 (RTL, constraints and
flow) and brought to deae5cc, which changes only records and empties
`signoff/pending`, before its whole sign-off run began. The run: 30 checks passed and 4 had
nothing to judge (frozen, rebuilt, levels, and record, which wrote
`runs/signoff.csv`). This is the v9 run of `runs/closure.rst`. Every figure
below comes from it, unless its row says otherwise. A second `make signoff`
(v10), on a fresh clone of commit 4e9bfcc left unchanged for the whole run,
built a final database byte for byte equal to v9's and gave SIGNOFF PASS
again with the same figures, `runs/signoff.csv` included, and the same own
checks.

| Target (specification) | Measured | Run |
|---|---|---|
| 120 MHz at slow_1p08V_125C with 5% OCV, setup | +0.077 ns (rate control's `hold_q` from the budget register), met in every mode and corner | whole run, v9 |
| Hold at slow, typical and fast | +0.049 ns worst (fast corner, shift mode), met in every mode and corner | whole run, v9 |
| Port registers within 0.5 ns of the clock's mean arrival | 0.287 ns at slow (0 of 207 port registers over); clock slew 59 ps at typical against 150 | whole run, v9 |
| Transition, capacitance and fanout limits | 0 pins over; worst data transition 0.536 ns at a bank input (limit 0.595), worst capacitance 45.2 of 64 fF, fanout 8 of 8 | whole run, v9 |
| Starting utilization 52%, outline fixed at RTL freeze | 2,207.52 x 1,379.70 um (3.0457 mm2, north edge 1.600 times the depth); 58.0% of the core after routing with the macros | whole run, v9 (goals), `runs/rtl_freeze.rst` |
| Static IR drop within 3% per rail | 0.21% on VDD, 1.64% on VSS | whole run, v9 |
| Idle standard-cell power at most 15% of full load | 14.9% (6.283 of 42.180 mW) | `--only power` runs in `make signoff`, v9 |
| Partial load at most 58% of full load | 53.4% (22.514 of 42.180 mW) | the same |
| At least 90% of flops behind clock gates | 99.6% (6,904 of 6,931 flops) | `make gate-share` in `make signoff`, v9 |
| Throughput, one frame in 32,768 cycles | 32,768, the sustained frame period over eight frames, each under the lag bound of 4,544 cycles | bench workload, whole run, v9 |
| Input register to bank write at most 13 cycles | 10 cycles (11 for the second of two words) | `doc/interface.rst` |
| About 32,000 cells, CONTEXTS 8 to 24 | 40,602 cells in the synthesized netlist, 38,166 of them logic cells, buffers and ties aside (the locked limit plans 64,000); CONTEXTS = 8 | whole run, v9 (`size`) |
| Bench, mutants, coverage, gate simulation | 12 runs of 16 directed tests; mutants 30 of 30 and 20 of 20; 100% of lines and branches; 24 of 24 gate simulations | whole run, v9 |
| DRC and LVS (IHP decks, no waiver) | DRC 0 violations (862 rules, 2,171 s); LVS 11 of 11, 156,937 instances compared | whole run, v9 |

Power at the typical corner, one `signoff run --only power` of each
workload in `make signoff` on the v9 database, activity from the bench run
of that workload (`doc/integration.rst`); the SRAMs' share rests on their
typical model, so the totals are estimates:

| Workload | Total (mW, estimate) | Macros (mW, estimate) | Standard cells (mW) | Share of full load |
|---|---|---|---|---|
| full load (`+test=workload`) | 56.78 | 14.60 | 42.18 | 100% |
| idle (`+test=idle`) | 6.32 | 0.04 | 6.28 | 14.9% (limit 15%) |
| partial load, lanes 0 and 1 (`+test=partial`) | 29.26 | 6.75 | 22.51 | 53.4% (limit 58%) |

## Status

Closed:

- Specification, interface guide, review table, clock plan and integration
  guide (`doc/`); the bit-exact reference model and the ring frame model with
  their tests, and the golden case.
- The whole RTL at full size, frozen at e6cc652 and changed since only for
  the reasons listed in `runs/rtl_freeze.rst` (the lane outputs that rate
  control and the merger read leave each lane from flops).
- The testbench's throughput figure is the sustained frame period over eight
  frames, printed only when every frame arrives whole, bit-exact and within
  a lag bound that the specification derives.
- Constraints by mode with a reason beside every exception, with transition
  limits (0.8 ns data, 0.23 ns clock) and the fanout limit of 8.
- Closure (`runs/closure.rst`): wire parasitics fitted to sign-off's
  extraction and repair margins derived from what differs (setup 0.15 ns,
  hold 0.1 ns, slew to 65% and capacitance to 70% of their limits); bounded
  clock nets; scan ends and the pixel port registers' subtrees moved to the
  clock's mean arrival; a second slew repair after hold repair at global
  route. The routed database meets every sign-off check without an ECO.
- `make signoff` from a fresh clone rebuilds the block and the views and
  gives SIGNOFF PASS (time below); the project's own checks pass on the same
  database: scan shift 17 of 17, the four-state reset check 5 of 5, gate share 99.6% and the power ratios 2 of 2.
- Release 1.0 (see Release).

Open: nothing in `signoff/pending`. Noticed and left as they are:

- Margins are small: setup +0.077 ns on the path from the configuration
  registers through rate control's comparisons into `hold_q` (about 23
  cells, with no spare cycle, `runs/closure.rst`), hold +0.049 ns, and idle
  power 14.9% against 15% (a margin of 0.1 point).
- Hold repair adds about 1,720 delay cells (1,498 after the tree, 226 at
  global route).
- The locked limits plan 64,000 cells where the requirements plan about
  32,000; the size check passes either way.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests (pytest), the sign-off command on the RTL
and its bench (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow
through global placement, `signoff run --early` on the placed database and
the project's floorplan and scan check. `.ci/run` on a fresh clone of commit
9606650 with an empty HOME passed in 16.8 minutes on this machine.

`make signoff` rebuilds the block from a clean checkout to GDS, writes the
hand-off views into `build/views/`, runs the whole sign-off with `--record`,
the two extra power workloads, the power table and the project's own checks,
and fails unless the whole run gives SIGNOFF PASS. On that fresh clone
with an empty build folder it took 98 minutes (5,874 s) on this machine,
and 101 minutes (6,038 s) in v10
(15 cores, with other runs beside it): the flow 44 minutes on eight threads,
the whole sign-off run 37 minutes on eight, DRC the longest check at 2,171 s.
`make read-views` reads the views back (`doc/integration.rst`). `make eco`
runs an ECO on the routed database as a flow variant of its own; the signed
off database needed none.

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3
with NumPy (`make rc-compare`). `.ci/run` installs pytest into a virtual
environment under `build/`.

## Release

Release 1.0 is commit a1e0480, tagged `v1.0` (annotated), which adds its
record, `runs/release.rst`. It releases the signed-off v9 database, which
`make signoff` rebuilds from it byte for byte (v10): `signoff run
signoff/karri_cmp.toml --release` on that database gave **SIGNOFF PASS**
(31 checks passed, the record of `runs/signoff.csv` among them; frozen,
rebuilt and levels not applicable). `make views` builds its hand-off views
into `build/views/` from a clean checkout, as `make signoff` does: GDS, LEF,
slow and fast Liberty, the netlist with and without supplies, slow and fast
SPEF, one SDC per mode, the pin table and the power table.
`doc/integration.rst` is the integration guide, with what was read back
from the views.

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
