# Sinhalite-PRACH

Sinhalite-PRACH is the PRACH preamble detector of an 8T8R radio unit ASIC,
implemented as one hard block, `prach`, on ASAP7 at 1228.8 MHz. It takes four
antenna streams at 245.76 Msps, shifts the PRACH allocation of each to zero
frequency, decimates it by 192 to 1.28 Msps, captures one 1024-sample
long-format sequence per antenna in double-buffered SRAM, and correlates its
spectrum with up to 16 Zadoff-Chu roots. For each cyclic-shift window whose
peak clears the threshold it sends a 64-bit report with the preamble, its
delay and its power. Configuration arrives over a register ring. The block
holds about 86,000 cells after synthesis and eight SRAM macros (four 256x256, three 256x128,
one 256x64), and the chip holds two copies.

<img src="doc/images/prach_routed.png" width="480" alt="Routed block: capture macros in two columns, prod_mem at the north of the transform channel, the profile pair and fir_mem">

The block is **not signed off**. From a clean checkout, `make signoff`
rebuilds it to a routed, filled GDS, and the sign-off command passes every
check in both modes at SS, TT and FF but one: the kit's DRC deck flags M4
spacing (M4.S.2) at the signal pins of the SRAM macros, where the macros'
own abstracts place each pin 24 nm from the end of a supply stripe, so that
no wire reaching the pin can meet the rule. That item is open as a fault of
the sign-off command's list of stock rules (the `tool:` row in
`signoff/pending`), and the project's `scripts/check_macro_pins.py` stands in
for it: every marker lies at such a pin. The command's DRC runs the deck on
a fifth of the die's 10 um windows, drawn by a seed. Besides the default draw
of each whole sign-off, the draws of `--seed 2` and `--seed 3` were run
(`make drc-seeds`), and in all three every connected pin of that kind that a
window held whole carries a marker (`scripts/macro_pin_windows.py`, runs 18
and 19).
The verdict is therefore SIGNOFF OPEN, not SIGNOFF PASS. The project's own checks all pass.
The RTL is frozen (`runs/14_rtl_freeze.rst`) with a core of 259.308 x 199.530
um.

## Targets and results

Figures are from the whole sign-off run `runs/19_closure_signoff.rst`, made
by `make signoff` in a clean clone of commit 9343913 and recorded in
`runs/signoff.csv`; the clock, loop, cell-share and utilization figures are
the project's own checks on the same layout in that run.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Setup, func, SS / TT / FF | no negative slack | +24.0 / +153.3 / +205.3 ps, TNS 0 | 19 (9343913) |
| Hold, func, SS / TT / FF | no negative slack | +38.7 / +22.9 / +13.9 ps | 19 (9343913) |
| Setup, shift, SS / TT / FF | no negative slack | +3410.8 / +3595.4 / +3697.1 ps | 19 (9343913) |
| Hold, shift, SS / TT / FF | no negative slack | +24.7 / +16.7 / +3.9 ps | 19 (9343913) |
| Insertion delay of `core_clk` at SS, midway between derates | 350 ps | 342.6 ps (373.5 ps at the late derate) | 19 (9343913) |
| Skew, flip-flops with no offset, SS / FF | 80 ps | 31.3 / 24.3 ps | 19 (9343913) |
| SRAM offsets, SS / FF (scheduled 82 / 55) | within 15 ps, at most 100 | 75.0 to 84.8 / 60.1 to 62.2 ps | 19 (9343913) |
| One-cycle loops at SS, profile / CIC integrator | offset where under 10 ps | +49.3 / +35.6 ps, no offset | 19 (9343913) |
| Hold buffers | under 10% of cell area | 5.99% | 19 (9343913) |
| SLVT share of instances | at most 25% | 3.99% | 19 (9343913) |
| Static IR drop per rail | 3% | 1.88% on VDD, 1.52% on VSS | 19 (9343913) |
| Slew, capacitance, fanout | Liberty and SDC limits | met | 19 (9343913) |
| DRC (kit deck) | no class beyond a stock block's | **102 M4.S.2 markers, all at SRAM pins (open, tool row)** | 19 (9343913) |
| LVS, routing, router markers | clean | clean, 0 markers | 19 (9343913) |
| Die area, frozen outline | 53,700 to 53,780 um2 | 53,740.6 um2 (263.628 x 203.850 um) | 19 (9343913), frozen in 14 |
| Starting utilization, outline | 56%, 1.3:1 | 55.93%, core 259.3 x 199.5 um | 19 (9343913), frozen in 14 |
| Occasion, 4 antennas and 16 roots | 480,000 cycles at P = 2 | 185,585 cycles | 19 (9343913) |
| Transform points per cycle P | 2 to 4, nearest 50,000 instances | P = 2 | 08 (8f18b9e) |
| Instances | about 50,000 (estimate; ceiling 150,000) | 85,765 synthesized, 106,871 placed | 19 (9343913) |
| Coverage, lines and branches | 90% | 99.6%, 98.0% | 19 (9343913) |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 19 (9343913) |
| Routed netlist equal to the RTL | proved | equivalent | 19 (9343913) |
| Timing models against flat port timing | model at most 5 ps better | largest difference -0.71 ps (model pessimistic) | 19 (9343913) |
| Power on the workload, TT | (no limit) | 89.4 mW, 62.5 of it the SRAMs' stated powers | 19 (9343913) |

Figures that touch the SRAMs rest on their typical-only timing views and are
estimates.

## What you need

The project builds from its own checkout with the installed tools: the
sign-off command `signoff`, which this project needs and does not contain,
OpenROAD and KLayout, Verilator, Python 3 with NumPy, and the four tools of
synthesis, place and route, simulation and equivalence that `tools/` names
and describes (`tools/README.rst` gives their versions and which step each
runs). The ASAP7 platform is read where it lies, under `$FLOW_HOME`.

## Tests

The test command is

    make ci

It checks that every tool command is installed, then runs each test below as
a make target of its own, prints `ci: TEST passed` or `ci: TEST FAILED` after
each, and ends with the line `ci: N passed, N failed` (exit status 1 when any
failed). `make ci-tests` lists them.

| Test | What it runs |
|---|---|
| `test-signoff-function` | sign-off command's lock, design, bench, coverage and mutant checks |
| `test-model` | reference model's self-test |
| `test-root-unit` | root parameter unit against the root spectrum, every root |
| `test-ring-pair`, `test-reset-x`, `test-faults-own` | ring-pair and four-state reset tests, and each of them and the root unit test with its deliberate bug |
| `check-design-files` | design.json lists every RTL file |
| `synth`, `place` | synthesis, and the flow through global and detailed placement |
| `equiv-placed` | equivalence of the placed, scan-stitched netlist with the RTL |
| `early` | `signoff run --early` on the placed DEF |
| `check-placed`, `check-placed-fails` | floorplan, pin-side, macro and scan targets, and a turned macro caught |
| `test-placed-cells`, `test-placed-scan` | cell shares and the scan shift through every chain, each also on a bad input |

`.ci/run`, which continuous integration calls, installs the system packages
and then runs `make ci` (13 minutes on a clean clone of commit 87ab3b2 with
an empty home folder: 15 passed, 0 failed). `make signoff` rebuilds from synthesis to GDS and runs the whole sign-off and
the project's own checks (102 minutes on a clean clone at four sign-off
cores, run 19). `make drc-seeds` runs the deck on two more draws of windows.

## Hand-off views

`make handoff` writes `build/handoff/` from the routed layout: the filled GDS,
the routed database and DEF, an abstract LEF (pins, the M9 supply straps,
obstructions), Liberty models of the function mode at SS, TT and FF and of
the scan shift mode at SS and FF (each written in a session of its own), the
routed netlist and SPEF, stand-alone SDC for `func` and `shift` at each
corner with the port budgets resolved to numbers, the offset schedule and
`MANIFEST.tsv` with each file's corner, use and SHA-256. It fails when a
view is missing or empty. `make view-check` times the port interfaces
through every model against flat timing of the routed netlist in the
model's mode (`runs/17_views.rst`). `doc/integration.rst` is what the
chip's integrator reads first.

The views come from the layout in `build/flow/`. To make them from another
layout with the same file names (`final.odb`, `final.def`, `final.v`,
`final.gds`, `final.spef`), name its folder in `HANDOFF_LAYOUT`, and the
folder to write in `HANDOFF` where it should differ:

    make handoff view-check HANDOFF_LAYOUT=build/eco1/flow HANDOFF=build/eco1/handoff

Every view is made again when either folder changes.

## Release 1.0

Release 1.0 is commit 9343913. In one clean clone of it, `make signoff` gave
SIGNOFF OPEN (run 19), `make handoff` and `make view-check` wrote and checked
the views, and `signoff run signoff/prach.toml --release` gave SIGNOFF FAIL,
because the release bars admit no open item and the M4.S.2 `tool:` row is
open (`runs/20_release.rst`). Every other check passed. The block is handed
off as it stands and is not signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; `prach.sv` is the top |
| `sim/` | Behavioral models of the SRAM macros and of the kit's clock gate |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/` | The testbench's cases, the ring-pair and reset tests, deliberate-bug patches |
| `constraints/` | SDC by mode |
| `flow/` | The layout flow, one script per stage |
| `scripts/` | The project's own checks and generators |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The run table and the record of each decisive run |
| `tools/` | Everything that names the tools of synthesis, layout, simulation and equivalence |
