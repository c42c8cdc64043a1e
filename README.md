# Karri-CMP

Karri-CMP is the four-lane, error-bounded frame compressor of the XFEL imager
back-end ASIC. It takes four 16-bit pixels per cycle at 120 MHz, quantizes
each against its noise class, codes it with a context-adaptive Rice coder and
sends length-headed packets on one 64-bit valid/ready stream, while a rate
loop moves the quantizer step row by row to fit the optical link. It is one
flat block, `karri_cmp`, on IHP SG13G2, with eight two-port SRAM macros and
about 38,200 logic cells at `CONTEXTS` = 8.

![Routed block](runs/images/karri_cmp_route.png)

The block is **not signed off**: no whole sign-off run has given SIGNOFF PASS
yet. The figures below come from the whole run on the routed database of the
v6 flow (RTL, constraints and flow of commit a9df462, built from an empty
build folder; `runs/closure.rst`), whose figures are in `runs/signoff.csv`.
That run passed 27 checks, DRC, LVS, gate simulation, mutants, coverage, IR
drop, power and the outline and throughput goals among them, and left port
skew (`clocks`) and data transition (`electrical`) open. Its verdict was
SIGNOFF FAIL only because two pending rows (slack and record) had nothing
left to cover; they are removed.

| Target (specification) | Measured | Run |
|---|---|---|
| 120 MHz at slow_1p08V_125C with 5% OCV, setup | +0.157 ns, met in every mode and corner | whole run on v6 |
| Hold at slow and fast | +0.029 ns worst (met at slow, typical and fast in every mode) | whole run on v6 |
| Starting utilization 52%, outline fixed at RTL freeze | 2,207.52 x 1,379.70 um (3.0457 mm2, north edge 1.600 times the depth); the netlist after the registered lane outputs starts at about 52.7% | whole run on v6 (goals), `runs/rtl_freeze.rst` |
| Static IR drop within 3% per rail | 0.21% on VDD, 1.57% on VSS | whole run on v6 |
| Idle standard-cell power at most 15% of full load | 14.9% (6.29 of 42.15 mW) | `--only power` runs on v6 |
| Partial load at most 58% of full load | 53.5% (22.57 of 42.15 mW) | the same |
| At least 90% of flops behind clock gates | 99.6% (6,904 of 6,931 flops) | `make gate-share` on v6 |
| Throughput, one frame in 32,768 cycles | 32,768, the sustained frame period over eight frames, each frame's lag 162 to 266 cycles against a bound of 4,544 | bench workload, whole run on v6 |
| Input register to bank write at most 13 cycles | 10 cycles (11 for the second of two words) | `doc/interface.rst` |
| About 32,000 cells, CONTEXTS 8 to 24 | 40,602 cells in the synthesized netlist as sign-off counts them (38,167 logic cells in the synthesis report); CONTEXTS = 8 | sign-off `size` |
| Bench, mutants, coverage, gate simulation | 12 runs of 16 directed tests; mutants 30 of 30 and 20 of 20; 100% of lines and branches; 24 of 24 gate simulations | whole run on v6 |
| DRC and LVS (IHP decks, no waiver) | DRC passes (3 of 3 items, 2,318 s) and LVS 11 of 11 | whole run on v6 |

## Status

Closed:

- Specification, interface guide, review table and integration guide
  (`doc/`); the bit-exact reference model and the ring frame model with
  their tests, and the golden case.
- The whole RTL at full size, frozen at e6cc652 and changed since only for
  the reasons listed in `runs/rtl_freeze.rst`. The lane outputs that rate
  control and the merger read now leave each lane from flops, which took the
  worst setup path of the v3 layout (-0.948 ns) out of the block.
- The testbench's throughput figure is the sustained frame period over eight
  frames, printed only when every frame arrives whole, bit-exact and within
  a lag bound that the specification derives.
- Constraints by mode with a reason beside every exception, now with
  transition limits (0.8 ns data, 0.23 ns clock) and the fanout limit of 8.
- The flow's wire parasitics are fitted to sign-off's extraction at each
  corner (`runs/rc_correlation.rst`), and the repair margins derive from the
  remaining difference.
- Clock nets are bounded after the tree (a buffer beside each clock gate
  with far loads, branch buffers copied or moved to far sinks), the scan
  chains end on flops whose clock arrives near the registers' mean, the scan
  ports are buffered where the chains are stitched, and the pixel input
  registers move to earlier taps of their delay chains.
- The ECO routes through the flow's own detailed route, fill and final
  stages; its two rounds on v5 ended with 0 router violations, where the v3
  ECO had left about 9,850 minimum-area violations.
- The hand-off views (`make views`) and their reading back (`make
  read-views`), the placement picture by unit (`doc/floorplan.rst`) and the
  power table.

Open (each stands in `signoff/pending` with its figure):

- Port skew of 0.887 ns at slow against 0.5 ns at 12 of 207 port registers:
  the lanes' `unit_enable` registers, which the pixel valid reaches through
  logic, are clocked up to 0.9 ns after the registers' mean. The v6 flow
  moved only the pixel data registers' subtrees to earlier taps; the
  committed `flow/port_clock.tcl` also takes the registers behind the pixel
  ports through logic, but it has not run through a full flow.
- 19 pins over the constraints' 0.8 ns data transition at slow, worst
  0.883 ns, on nets from lane 3's registered row length to rate control. The
  ECO repairs such nets on the extraction, but its round on the v6 database
  was not completed.
- `make signoff` has not been run end to end from a clean checkout; the v6
  flow ran from an empty build folder and its whole run by hand. No release
  has been made yet (see Release).

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests (pytest), the sign-off command on the RTL
and its bench (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow
through global placement, `signoff run --early` on the placed database and
the project's floorplan and scan check. A fresh clone of commit ca21eba with an
empty HOME took 17.5 minutes on this machine.

`make signoff` rebuilds the block from a clean checkout to GDS, writes the
hand-off views into `build/views/`, runs the whole sign-off with `--record`,
the two extra power workloads and the project's own checks, and fails unless
the whole run gives SIGNOFF PASS. Its parts were run one by one in this
round: the v6 flow from an empty build folder took 45 minutes on eight
threads and the whole sign-off run about 25 minutes on ten. `make signoff`
itself was not run end to end from a clean checkout in this round. `make eco`
runs the ECO on the routed database as a flow variant of its own.

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3
with NumPy (`make rc-compare`). `.ci/run` installs pytest into a virtual
environment under `build/`.

## Release

No release has been made. Release 1.0 is to be cut from the signed-off
database; until closure ends, `make views` builds the hand-off views (GDS,
LEF, slow and fast Liberty, netlists with and without supplies, slow and
fast SPEF, one SDC per mode, the pin table and the power table) from the
best routed database, v6, which is **not signed off**, and
`doc/integration.rst` gives what was read back from them and the open items.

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
