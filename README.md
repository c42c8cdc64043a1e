# Karri-CMP

Karri-CMP is the four-lane, error-bounded frame compressor of the XFEL imager
back-end ASIC. It takes four 16-bit pixels per cycle at 120 MHz, quantizes
each against its noise class, codes it with a context-adaptive Rice coder and
sends length-headed packets on one 64-bit valid/ready stream, while a rate
loop moves the quantizer step row by row to fit the optical link. It is one
flat block, `karri_cmp`, on IHP SG13G2, with eight two-port SRAM macros and
about 37,700 logic cells at `CONTEXTS` = 8.

![Routed block](runs/images/karri_cmp_route.png)

The block is **not signed off**: the whole sign-off run has not yet given
SIGNOFF PASS. The table gives each target of the specification against its
measured figure, with the run that measured it. The current figures come
from the RTL and testbench of commit f5b3ff6, the flow of commit a770988 up to
the routed database and the ECO of commit 8656101 (`runs/signoff_v3.rst`).

| Target (specification) | Measured | Run |
|---|---|---|
| 120 MHz at slow_1p08V_125C with 5% OCV, setup | -0.948 ns (5 endpoints) on the routed database before the ECO; -0.148 ns (1 endpoint) after the ECO, whose routing fails | whole run before the ECO and run on the ECO database, `runs/signoff_v3.rst` |
| Hold at slow and fast | -0.157 ns slow, -0.037 ns fast before the ECO; met at every corner after the ECO (+0.046 ns) | whole run before the ECO and run on the ECO database, `runs/signoff_v3.rst` |
| Starting utilization 52% | 52.08% (711,042 um2 of cells after scan replacement, 832,683 um2 of macros) | floorplan of the current netlist, `runs/signoff_v3.rst` |
| Outline, north edge 1.6 times the depth | 2,207.52 x 1,379.70 um | `runs/rtl_freeze.rst` |
| Static IR drop within 3% per rail | 1.28% on VSS, 0.15% on VDD | whole run before the ECO, `runs/signoff_v3.rst` |
| Idle standard-cell power at most 15% of full load | 14.1% (5.16 of 36.70 mW) | `--only power` runs on the ECO database, `runs/signoff_v3.rst` |
| Partial load at most 58% of full load | 54.2% (19.90 of 36.70 mW) | the same |
| At least 90% of flops behind clock gates | 99.6% (6,644 of 6,671 flops) | `make gate-share` on the ECO database |
| Throughput, at most 32,768 cycles a frame | 32,771: missed, see `signoff/pending` | bench workload at f5b3ff6 |
| Input register to bank write at most 13 cycles | 10 cycles (11 for the second of two words) | `doc/interface.rst`, RTL simulation at e6cc652; the pipeline depth is unchanged since |
| About 32,000 cells, CONTEXTS 8 to 24 | 37,690 logic cells at CONTEXTS = 8 (buffers and ties aside) | sign-off `size` |
| Bench, mutants, coverage | 12 runs of 16 directed tests, mutants 30 of 30 and 20 of 20, 100% of lines and branches, 24 of 24 gate simulations | whole run before the ECO, `runs/signoff_v3.rst` |
| DRC and LVS (IHP decks, no waiver) | DRC (862 rules with the extra rules) and LVS 11 of 11 pass before the ECO; after the ECO the routing check finds 9,855 minimum-area violations and 2 antenna violations | whole run before the ECO and run on the ECO database, `runs/signoff_v3.rst` |


## Status

Closed:

- Specification, interface guide and review table (`doc/`), with the
  fourteen review cases; the bit-exact reference model and the ring frame
  model with their tests, and the golden case.
- The whole RTL at full size, frozen at e6cc652 and changed since only for
  the reasons listed in `runs/rtl_freeze.rst` (a checked ring frame, the
  ring handshake reset, the idle lane gate). The self-checking bench has
  twelve runs that cover every review case; bench, mutants and coverage pass
  in CI.
- Constraints by mode with a reason beside every exception; `signoff
  --early` passes on the placed database in every mode and corner.
- The floorplan on the outline from 52% starting utilization, the pin file,
  the power grid with a 40 um macro grid on every SRAM (grid and IR drop pass),
  sixteen scan chains stitched by placement, and the project's clock tree of
  `sg13g2_buf_8` with the SRAM clock pins at least 1.17 ns ahead of their
  registers at slow after routing.
- A routed database and its GDS, an ECO stage on it, and whole sign-off runs
  in every mode with every figure recorded.

Open (each stands in `signoff/pending` with its figure):

- Setup misses by 0.95 ns before the ECO and 0.15 ns after it, on the path
  from each lane's `unit_enable` across the block to rate control; hold is
  met after the ECO. Routing the block again moves that path by about 0.5 ns.
- The ECO reroutes the whole block (this router cannot route only the
  touched nets of a routed database), and that reroute leaves about 9,850
  minimum-area violations, which the flow's own routing does not, and 2
  antenna violations. The cause was not found, so `make signoff` gives the
  ECO's database only the checks that it changes, and the whole run judges
  the database before the ECO.
- Port skew of 0.86 ns at the scan_out ports, whose chain tails sit deep in
  lane 1's gated contexts, and clock slew of up to 225 ps at 25 pins of
  ungated flops on long leaf nets.
- A few slew and capacitance misses (bank A_DIN pins, merger buffers).
- Throughput measured at 32,771 cycles a frame against 32,768, from the
  jitter of the last packets on a quarter-duty link (no growing backlog).
- No row in `runs/signoff.csv` yet, and the hand-off views (`make views`)
  have not been checked against a signed-off layout.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests (pytest), the sign-off command on the RTL
and its bench (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow
through global placement, `signoff run --early` on the placed database and
the project's floorplan and scan check. A fresh clone took 22 minutes on
this machine.

`make signoff` rebuilds the block from a clean checkout to GDS, applies the
ECO, writes the hand-off views into `build/views/`, and runs the whole
sign-off, the two extra power workloads and the project's own checks. It
takes about four hours: the flow to GDS about 85 minutes on eight threads,
each ECO round about 45, and the whole sign-off run about 80, most of it in
DRC.

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3.
`.ci/run` installs pytest into a virtual environment under `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface guide, floorplan and clock plan, review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model in Python |
| `tests/` | model tests, the generated golden case, bad inputs for the own checks |
| `constraints/` | SDC by mode (func, shift, capture) and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each deciding run |
