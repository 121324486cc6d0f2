Derivative prach_dense: plan
============================

``prach_dense`` (release 1.2) is the function of release 1.1.1 at a smaller
outline. It keeps the detector of release 1.1 (the RTL and tests that
``make eco-source`` patches), the eight macros, the ports, the pin sides, the
clocks, the modes and every target of :doc:`specification`, and changes only
the starting utilization, from 56% to 64%. It is a new layout from the
synthesized netlist, not an ECO: the netlist is the ECO's synthesis of the
patched source with the script and constraints of release 1.0, and every
layout stage runs again in ``build/dense`` through the flow scripts of
release 1.0 (``mk/dense.mk``). Releases 1.0 and 1.1.1 stay as they are.

The figures below marked with a trial come from the derivative's floorplan
trials (``runs/30_dense_floorplan.rst``); the others are derived from the
netlist, the kit's LEF and the floorplan script. Trial 3 is the derivative's
floorplan, and trial 4 adds a slew repair to the routed shift repair on the
same placement; trial 4 is the layout of release 1.2 (``runs/31_release_1_2.rst``).

Outline
-------

The floorplan script sizes the core from the netlist at the starting
utilization and a 1.3:1 aspect, counting taps as 0.4% of the core, and rounds
it to the placement grid (0.054 um sites, 0.270 um rows).

=========================================  =======================  =======================
Figure                                     Release 1.0 and 1.1.1    prach_dense
=========================================  =======================  =======================
Netlist (cells and macros, synthesis)      28,753.2 um2 (1.0)       28,808.0 um2 (1.1 source)
Starting utilization                       56%                      64%
Core                                       259.308 x 199.530 um     242.676 x 186.570 um
Die (2.16 um margin)                       263.628 x 203.850 um     246.996 x 190.890 um
Die area                                   53,740.6 um2             47,149.1 um2 (-12.3%)
Utilization at the floorplan, taps in      55.93%                   64.01%
=========================================  =======================  =======================

The derivative's outline is frozen at these figures once its floorplan is
judged at placement and global route, and sign-off holds it by a goal on the
die area of 47,149.1 +/- 40 um2.

Macros and channels
-------------------

The columns stay where the base put them, as shares of the core width, and
every macro keeps its orientation and the edge its pins face:

===========================  ====================  ======  ===========  ==============
Macro                        x (um), lower left    Orient  Pins face    y (um)
===========================  ====================  ======  ===========  ==============
``fir_mem`` (16.72 x 42)     2.160                 MY      east         2.16
``cap_mem`` b0 (33.25 x 84)  48.492                MY      east         2.16, 104.688
``prod_mem`` (16.72 x 84)    115.128               R0      west         104.688
``cap_mem`` b1 (33.25 x 84)  164.700               R0      west         2.16, 104.688
``pdp_mem`` (16.72 x 84)     205.740               MY      east         2.16, 104.688
===========================  ====================  ======  ===========  ==============

============================================  ===========  ===========  ==================================
Channel (edge to edge, um)                    Release 1.0  prach_dense  Holds
============================================  ===========  ===========  ==================================
``fir_mem`` east to ``cap_mem`` b0 west       32.8         29.6         FIR, NCO, CIC, ingress
``cap_mem`` b0 pins to ``prod_mem`` pins      38.5         33.4         engine lanes, capture switch
``prod_mem`` back to ``cap_mem`` b1 pins      35.7         32.9         engine lanes, capture switch
``cap_mem`` b0 pins to b1 pins, south half    90.9         83.0         transform engine, sequencer
``cap_mem`` b1 back to ``pdp_mem`` back       10.5         7.8          halos only (no rows)
``pdp_mem`` pins to the core's east edge      25.1         22.4         combiner, detector, report queue
Gap between the stacked macros of a column    31.5         18.5         read and write wires across
============================================  ===========  ===========  ==================================

Every macro has a 2 um halo, and a soft blockage 6 um wide beyond the halo
on its pin edge keeps the global placer's logic out of the pin channel, as in
release 1.0. Row pieces under 10 um are dropped, so the channel behind
``cap_mem`` b1 and ``pdp_mem`` holds no cells.

The capture and profile columns stack two 84 um macros with their halos:
172 um of the core's 186.57 um, which leaves a gap of 18.5 um between the two
macros of a column (14.5 um of rows inside the halos). The floorplan script
stops below 172 um. A further shrink at 1.3:1 reaches that floor at a core
of about 224 x 172 um, a starting utilization of about 75%; below it the
capture columns no longer fit, whatever the density.

Pin channels and hold buffers
-----------------------------

Each macro's inputs need 50 ps of hold, which the early macro clock gives
in part and delay cells beside the pins give the rest. The figure is an
estimate: the kit gives each macro one typical view (0.7 V, 25 C), with the
same 50 ps setup and hold and 218 ps read at every corner, and the
constraints derate it by 10%. The capture macro has 267 inputs on its 84 um
pin edge, ``prod_mem`` and ``pdp_mem`` 139 each, ``fir_mem`` 75. The inputs
stand in the upper half of each edge (about 44 um), the read outputs in the
lower. The 2 um halo is a hard blockage, so delay cells sit in the 6 um soft
strip beside the inputs, about 265 um2 a macro. In release 1.0 the routed
layout held 516 delay cells within 10 um of the eight pin edges, at most 94
beside one macro. In trial 1 the derivative held 942, at most 186 beside one
macro (``pdp_mem1``); at 0.087 um2 for an ``HB3xp67`` those take 16 um2, 6.1%
of that strip. Two cells on each of the 266 data inputs of a capture macro
would take 18%. The risk is sharper
than in the base because the engine channels are 3 to 5 um narrower and the
same paths end in fewer free rows; the plan keeps the channel widths and
measures the hold-buffer share (under 10% of standard-cell area) and the
macro inputs' routed hold at FF at every run.

Capture macros' read ports
--------------------------

Each capture macro drives 256 read bits from its pin edge into the engine
channel. Every signal pin of the macro is an M4 stub on that edge, and the
macro blocks M1 to M4 over its whole area, so each wire leaves on M4 and
turns inside the 8 um pin channel. The 256 read outputs stand in the lowest
36.7 um of the edge at a 0.144 um pitch (every third M4 track). Across that
channel the vertical layers give 8/0.036 + 8/0.048 + 8/0.064 = 514 tracks on
M3, M5 and M7 for each track height, before the cells' own M3 and the M5 and
M7 straps (0.12 um every 5.4 um on M5, 0.544 um every 21.6 um on M7). This is
the pinch of the read ports, not the 33.4 um channel as a whole, and M5 to M7
can also pass over the macro. In trial 1 global routing ended without
overflow, its tightest window at the east pin edge of ``cap_mem`` b0 at 114%
of what detailed routing can fill, and 1.9% of the die above 100%; detailed
routing then ended with no marker. The outline is frozen only with no
overflow at global route and no marker after detailed routing.

Ring node
---------

The ring node's 1,278 flip-flops belong under the ring pins, as in release
1.0, where the placer put them in the north part of the channel east of
``prod_mem``. On the smaller core it spread them over the gap between the
west capture macros instead (trial 1), far from ``ring_clk``, and the ring
tree became the latest group of the balance, so the core tree was padded to
402 ps of insertion delay. Moving the ring pins alone did not move the node
(trial 2). The derivative therefore holds the node in an inclusive placement
region of 26.7 x 33.6 um (135.6 to 162.3 um by 155.2 to 188.7 um, 0.55 to 0.66
of the core's width and 0.82 to 1.0 of its height), beneath the ring pins,
which stand between 140.5 and 159.9 um on the north edge. The node's 467 um2
fill about half of it, and the placer keeps other cells out.

Pins
----

The pins keep their sides: ``smp_*`` west (36), ``rpt_*`` east (66),
``ring_*`` north (20), and ``core_clk``, ``core_rst_n``, ``scan_clk``,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` south (37). The pin
placer sets them at 0.432 um or more apart (M4 on the west and east edges, M5
on the north and south), where the shorter edges (190.9 um and 247.0 um)
still hold over 400 slots each. ``core_clk`` stays below the transform
channel, and the ring pins above the ring node's region. Every pin moves,
because the pin placer places them by wire length on the new outline; the
chip reads their positions from the derivative's abstract.

Power grid and bumps
--------------------

The grid is release 1.0's, strap for strap, from the core's lower-left
corner: rails on M1 and M2, M5 and M6 straps at a 5.4 um pitch, M7 straps at
21.6 um, and M8 and M9 straps of 2.0 um at 10.8 um, the M9 straps being the
supply pins. The smaller core has 45 M9 straps (base: 48).

The chip's bump array is the base's: a bump on every fourth M9 strap of each
net (43.2 um apart) and every 50 um along it, anchored at the die's
south-west corner. VDD bumps stand at x = 7.76 + 43.2 k um and VSS bumps at
x = 25.76 + 43.2 k um, at y = 25, 75, 125 and 175 um. The derivative's die
still holds six columns and four rows of each rail's bumps (the last VSS
column at 241.76 um, inside the 244.84 um east edge of the core; the top row
at 175 um, under the 188.73 um north edge), so the count is the base's.

The power stays about the same (89.5 mW on the workload in release 1.1.1,
of which the macros draw at most 35 mW). The die shrinks by 12.3%, a factor
of 1.14 in density, but the macros keep their area, so the logic's share
(about 54.5 mW) goes from 32,750 to 26,292 um2 of rows, a factor of 1.25.
With the same bumps and straps, the static drop follows the current drawn
between two bumps, which follows the density of the logic under them: about
1.90 x 1.25 = 2.4% on VDD and 1.52 x 1.25 = 1.9% on VSS, against the limit
of 3% per rail.

Clock tree and offsets
----------------------

The tree is built by the same script: eight roots at the centre of the
core, a flop trunk and a gate trunk to each quadrant, taps and hubs, leaves
in SLVT, then padding of the groups to within 20 ps of the latest. The
trunks are shorter (the core is 16.6 um narrower and 13.0 um lower), so the
insertion delay is expected a little below the base's 342.6 ps, against the
limit of 350 ps, and the skew near its 30.9 ps, as long as the ring tree
stays compact under its pins (see *Ring node*). Trial 3 measured 332.1 ps
and 33.9 ps at SS on its routed wires.

The SRAM offset schedule is set again on the derivative's wires, from its
read and write paths at SS and its macro-input hold at FF
(``constraints/clock_offsets_dense.rst``), each offset within 15 ps of its
schedule and at most 100 ps. In trial 3 the read and write paths balance
within 2 ps of 82 ps at SS, which stays the schedule there, and the branch
shrinks to 0.75 of that at FF, which gives 61 ps. The two one-cycle loops (the profile add and
the integrator add) are measured again on the derivative's extracted
parasitics and must keep more than 10 ps of setup slack at SS.

Timing
------

Every stage after the tree reads the constraints after the parasitics, the
estimate or the extraction (``FLOW_SDC_AFTER_PARASITICS``), so that the port
budgets pick their reference register from the same arrivals as sign-off.
The shift repair then counts the tester inputs' hold from that register. A
port's capture pin is also a functional input, so each delay cell there costs
setup at SS. The routed repair counts 15 ps at FF for each ``HB3xp67``, but a
routed one measures 32 to 36 ps at FF and 66 to 81 ps at SS, so that count
pads about twice the deficit. In trial 1 it put two cells at ``rpt_ready``'s
capture pin ``u_report_queue.read_pointer[0]`` for a shift hold deficit of
10.2 ps (with its 10 ps guard), which left that functional path at -7.9 ps at
SS. The derivative's flow counts the measured step of 30 ps
(``FLOW_PAD_STEP``), so the same pin gets one cell.

The shift repair's delay cells drive scan links of up to tens of um, and its
reroute detours nets at the ring region's south edge, which trial 3 left with
33 pins over the slew limit at SS after that stage. The derivative's shift
repair therefore also repairs slew and capacitance in each of its rounds
(``FLOW_SHIFT_SLEW_REPAIR``), until hold and slew both hold (trial 4).

What the chip sees change
-------------------------

* Outline: the die is 246.996 x 190.890 um (base: 263.628 x 203.850 um).
* Abstract: a new LEF, with the new size, pin positions and M9 supply pins.
* Pin positions: every signal pin moves along its own edge; sides and
  layers stay.
* Straps and bumps: the same M9 strap pitch and the same bump pattern,
  anchored at the die's south-west corner, with six columns and four rows
  a rail as before.
* Port timing: the derivative's timing models and stand-alone constraints,
  compared port by port with release 1.1.1's in :doc:`integration`.

Spare cells (release 1.3)
-------------------------

Release 1.3 keeps this plan and adds 122 islands of spare cells in the base
layers, so that a later functional fix can be made in metal alone. Their
mix, pitch, zones, keep-outs, clocks and the way the flow and the checks
treat them are planned in :doc:`spares`. The outline, pins, macros and
regions above do not change; the starting utilization of 64.01% is that of
the function's netlist, and 64.50% with the spares' area. The routed shift
repair of release 1.3 pads a port's capture pin with the smaller
``HB1xp67`` and runs until a round finds nothing left to repair, up to eight
rounds (``runs/33_spare_cells.rst``).
