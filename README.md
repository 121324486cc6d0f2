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

The block is **not signed off**. It is routed, filled and merged into a GDS,
and the first whole run of the sign-off command passed every functional,
logic and timing check in both modes at SS, TT and FF, but failed on static
drop, DRC at the capture macros' pin edges and the slew of the test-mode
select net; the project's clock check also misses the insertion delay. The
misses stand in `signoff/pending`. The RTL is frozen (`runs/14_rtl_freeze.rst`)
with a core of 259.308 x 199.530 um.

## Targets and results

Figures from the first whole sign-off run are `runs/13_first_signoff.rst` on
commit 7f6b18e; the clock figures are the project's `scripts/check_clocks.py`
on the same layout (`runs/12_shift_crossings.rst`).

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Setup, func, SS / TT / FF | no negative slack | +27.1 / +142.9 / +202.0 ps, TNS 0 | 13 (7f6b18e) |
| Hold, func, SS / TT / FF | no negative slack | +34.5 / +21.9 / +7.5 ps | 13 (7f6b18e) |
| Setup and hold, shift, SS / FF | no negative slack | setup +3291.5 / +3650.0 ps, hold +32.3 / +4.3 ps | 13 (7f6b18e) |
| Insertion delay of `core_clk` at SS | 350 ps | **380.7 ps (miss)** | 12 (7f6b18e) |
| Skew, flip-flops with no offset, SS / FF | 80 ps | 38.3 / 49.7 ps | 12 (7f6b18e) |
| SRAM offsets, SS / FF (scheduled 82 / 55) | within 15 ps, at most 100 | 70.5 to 77.3 / 51.3 to 60.2 ps | 12 (7f6b18e) |
| Hold buffers | under 10% of cell area | 6.44% | 12 (7f6b18e) |
| SLVT share of instances | at most 25% | 2.96% | 12 (7f6b18e) |
| Static IR drop per rail | 3% | **VDD 3.38% (miss)**, VSS passes | 13 (7f6b18e) |
| Slew, capacitance, fanout | Liberty and SDC limits | **4 pins over on the test_mode select net (miss)** | 13 (7f6b18e) |
| DRC (kit deck) | no class beyond a stock block's | **104 markers (miss)** | 13 (7f6b18e) |
| LVS, routing, router markers | clean | clean, 0 markers | 13 (7f6b18e) |
| Starting utilization, outline | 56%, 1.3:1 | 55.93%, core 259.3 x 199.5 um | 08 (8f18b9e), frozen in 14 |
| Occasion, 4 antennas and 16 roots | 480,000 cycles at P = 2 | 185,585 cycles | 13 (7f6b18e) |
| Transform points per cycle P | 2 to 4, nearest 50,000 instances | P = 2 | 08 (8f18b9e) |
| Instances | about 50,000 (estimate; ceiling 150,000) | 85,765 synthesized, 108,290 placed | 13 (7f6b18e) |
| Coverage, lines and branches | 90% | 99.6%, 98.0% | 13 (7f6b18e) |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 13 (7f6b18e) |
| Routed netlist equal to the RTL | proved | equivalent | 13 (7f6b18e) |
| Power on the workload, TT | (no limit) | 88.8 mW, 62.5 of it the SRAMs' stated powers | 13 (7f6b18e) |

## What you need

The project builds from its own checkout with the installed tools: the
sign-off command `signoff`, which this project needs and does not contain,
OpenROAD and KLayout, Verilator, Python 3 with NumPy, and the four tools of
synthesis, place and route, simulation and equivalence that `tools/` names
and describes (`tools/README.rst` gives their versions and which step each
runs). The ASAP7 platform is read where it lies, under `$FLOW_HOME`.

## Tests

The test command is

    .ci/run

which installs the packages it uses and runs `make ci`: the sign-off
command's lock, design, bench, coverage and mutant checks, the reference
model's self-test, the ring-pair and four-state reset tests with their
deliberate-bug patches, the flow through global and detailed placement,
equivalence of the placed netlist with the RTL, `signoff run --early` on the
placed DEF, the floorplan and scan check, and the cell-share and scan-shift
checks, each also run once on a bad input. It took 13.5 minutes on a clean
clone. `make signoff` rebuilds from synthesis to GDS and runs the whole
sign-off and the project's own checks.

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
