# Sinhalite-PRACH

Sinhalite-PRACH is the PRACH preamble detector of an 8T8R radio unit ASIC,
implemented as one hard block, `prach`, on ASAP7 at 1228.8 MHz. It takes four
antenna streams at 245.76 Msps, shifts the PRACH allocation of each to zero
frequency, decimates it by 192 to 1.28 Msps, captures one 1024-sample
long-format sequence per antenna in double-buffered SRAM, and correlates its
spectrum with up to 16 Zadoff-Chu roots. For each cyclic-shift window whose
peak clears the threshold it sends a 64-bit report with the preamble, its
delay and its power. Configuration arrives over a register ring. The block
holds about 86,000 cells and eight SRAM macros (four 256x256, three 256x128,
one 256x64), and the chip holds two copies.

<img src="doc/images/prach_placed.png" width="480" alt="Placed block: capture macros in two columns, prod_mem at the north of the transform channel, the profile pair and fir_mem">

The block is **not signed off**. The design is placed and meets its clock at
placement; clock trees, routing, the GDS and a whole sign-off run are not
done yet. Open items stand in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| `core_clk` setup at SS, placed, ideal clocks | WNS >= 0 (trial: -41 ps) | +28.6 ps, TNS 0 | `runs/08_committed_flow.rst` (8f18b9e) |
| Transform points per cycle P | 2 to 4, nearest 50,000 instances | P = 2 | `runs/08_committed_flow.rst` |
| Instances | about 50,000 (estimate; ceiling 150,000) | 85,765 synthesized, 90,612 placed with taps | `runs/08_committed_flow.rst` (8f18b9e) |
| Occasion, 4 antennas and 16 roots | 480,000 cycles at P = 2 | 185,585 cycles | bench `+test=workload` (380c29c) |
| Starting utilization, outline | 56%, 1.3:1 | 55.93%, 259.3 x 199.5 um | `runs/08_committed_flow.rst` (8f18b9e) |
| SLVT share of instances | at most 25% | 7.3% placed | `runs/08_committed_flow.rst` (8f18b9e) |
| Placed netlist equal to the RTL | proved | equivalent | `runs/08_committed_flow.rst` (8f18b9e) |
| Insertion delay, skew, offsets | 350 ps, 80 ps, 100 ps within 15 ps | not measured (no clock tree yet) | |
| Hold buffers | under 10% of cell area | not measured | |
| Static IR drop per rail | 3% | not measured | |
| Setup and hold, both modes, SS and FF | no negative slack | not run | |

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
command's lock, design and bench checks, the reference model's self-test, the
flow through global and detailed placement, equivalence of the placed netlist
with the RTL, `signoff run --early` on the placed DEF, and the floorplan and
scan check with its run on a bad input. The project's own tests are also run
by `make -f tools/sim.mk test-ring-pair test-reset-x test-faults-own`.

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
