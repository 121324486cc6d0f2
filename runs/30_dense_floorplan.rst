Floorplan of the derivative prach_dense
=======================================

The derivative was built three times from the ECO's netlist (86,285 cells
after synthesis) with ``make dense-layout dense-gds``, each trial in a build
folder of its own, at 8 layout threads but for the placement of trial 3 (6
threads, which gave the same DEF byte for byte as a later build at 8). Every
trial was judged at placement and global route first. The core is the
floorplan script's sizing at 64%: 242.676 x 186.570 um, a die of 246.996 x
190.890 um (47,149.1 um2), 64.01% at the floorplan with taps.

Trial 1: the base's floorplan on the smaller core
-------------------------------------------------

The columns kept their shares of the core width. Placement ended at +29.4 ps
at SS with scan flip-flops, clock gates, OCV and uncertainty. Global routing
ended with no overflow (the first routes had 105,316 tracks over on 4,498
gcell edges), its tightest window at the east pin edge of ``cap_mem`` b0p1:

.. code-block:: text

   [INFO GRT-9011] Tightest area (82.1, 136.8) (84.4, 139.1) um: 114% of what detailed routing can fill; 1.9% of the die is above 100%.

Detailed routing left no marker. Two faults showed on the routed layout.

The first was functional setup at SS, -7.9 ps at
``u_report_queue.read_pointer[0]`` from ``rpt_ready``, behind two
``HB3xp67`` delay cells that the routed shift repair had put at that capture
pin. With the constraints read after the extraction, the tester's input
``rpt_ready`` is timed from a reference register behind a clock gate, 46 ps
earlier at FF than the capture register, and the shift hold at that pin was
-7.2 ps. The repair counts 15 ps at FF for each delay cell and adds a 10 ps
guard, so it put two cells, but a routed ``HB3xp67`` measures 32 to 36 ps at
FF and 66 to 81 ps at SS. The derivative's flow now counts 30 ps
(``FLOW_PAD_STEP``): that pin gets one cell, the repair adds 295 delay cells
where it added 467, and the routed layout's worst functional setup is that
of another path.

The second was the insertion delay: 402.2 ps at SS (436.5 ps at the late
derate), against 350 ps, with a skew of 41.2 ps (``scripts/check_clocks.py``).
Sign-off's own clock checks passed; it does not measure insertion delay.
The latest group of the balance was the ring tree, at 366 ps at the tree
stage, so every core group was padded to within 20 ps of it (465 pad
buffers; release 1.0 had 147). The ring node's 1,278 flip-flops had spread
over the gap between the west capture macros (mean x = 49.3 um, y = 101.6
um), far from the ``ring_clk`` pin at (107.0, 190.9) um. The multiplexer's
net to the five ring taps got a ``BUFx3`` repeater with a 148 ps slew, and
the routed repair then padded the ring branch by another four buffers.

Sign-off on trial 1 (``signoff run signoff/prach_dense.toml -j 12``, 39
minutes) failed only on ``drc`` (M4.S.2, 112 markers, all at macro pins) and
on ``record`` (no recorded run yet), with setup +37.8 ps and hold +5.3 ps.

Trial 2: ring pins above the engine channel
-------------------------------------------

The ring pins were held on the north edge between 0.57 and 0.65 of the core
width (140.5 to 159.9 um, above the channel east of ``prod_mem``, where
release 1.0's pins and ring node lie). The ring node did not move (mean
x = 48.7 um, y = 101.5 um), so its clock now came from farther away: the
latest ring group reached 418 ps, the core groups were padded to 400.9 ps
with 798 pads, and hold buffers rose to 8.26% of the standard-cell area. The
pins do not draw the ring node. Its place most likely follows the hold
register's 349 bits into the configuration copy that feeds the whole core;
that was not traced further.

Trial 3: the ring node in a region beneath its pins
---------------------------------------------------

The global placement stage now puts the ring node in an inclusive region
(``FLOW_RING_REGION``, 0.55 to 0.66 of the core width and 0.82 to 1.0 of its
height: 135.6 to 162.3 um by 155.2 to 188.7 um, 897 um2 for the node's
467 um2), under the ring pins of trial 2. The placer keeps other cells out
of it.

====================================  =============  ============  ============
Figure                                Trial 1        Trial 2       Trial 3
====================================  =============  ============  ============
Placed setup at SS                    +29.4 ps       +24.3 ps      +27.1 ps
Global route overflow                 0              0             0
Tightest window                       114%           not read      121%
Die above 100% of that measure        1.9%           not read      3.0%
Global route setup / hold (ps)        +32.5 / +11.1  not read      +18.1 / +6.9
Pad buffers in the clock tree         465            812           135
Insertion delay at SS (routed)        402.2 ps       not read      332.1 ps
Hold buffers, share of cell area      6.80%          8.26%         5.10%
Routed setup / hold in the flow (ps)  +33.9 / +10.2  +15.4 / +9.6  +9.9 / +9.5
Detailed route markers                0              not read      0
====================================  =============  ============  ============

Trial 1's routed figures are after the pad-step fix; trial 2 was routed
only to read its clock tree. The ring node's mean is now (145.4, 171.3) um.
The tightest window of trial 3 lies at the region's south edge (143.6, 153.9
um), where the hold register's 349 bits leave it for the core's
configuration copy, and the congestion map of the guides
(``make dense-congestion``, 5.4 um bins) reads its worst bin there at 100%
on the vertical layers, with 11 bins over 90%:

.. image:: ../doc/images/prach_dense_congestion.png

Trial 3 is the derivative's floorplan, and the outline is frozen at the
sizing above. Its worst routed functional path in the flow is
``u_processor.u_correlator.reference_sine[27]`` at +9.9 ps, a correlator
path that the region pushed out of the north part of the engine channel.

What limits a further shrink
----------------------------

* The capture stack: two 84 um macros with halos need 172 um of core
  height, which a 1.3:1 core reaches at about 224 x 172 um, 75% starting
  utilization. Beyond that the columns no longer fit.
* Routing at the macros' pin edges and at the ring region's south edge:
  trial 3 ends global routing without overflow but with 3% of the die over
  the router's fill measure, and the engine channels are 3 to 5 um narrower
  than the base's.
* Timing: the flow's routed setup margin fell from +33.9 to +9.9 ps when the
  region took room from the engine channel, so a smaller core leaves the
  correlator and engine paths less room than the clock needs.
* Hold room beside the macros was not the limit: 933 delay cells stand
  within 10 um of the eight pin edges in trial 1, at most about 6% of the
  soft strip beside any macro's inputs.

These come from the three trials above; no smaller outline was run.

Sign-off of trial 3
-------------------

``signoff run signoff/prach_dense.toml -j 12`` on the layout of trial 3 in
the working tree at commit df6f049 (42 minutes) gave SIGNOFF FAIL: 26
checks passed, and three failed.

.. code-block:: text

   FAIL  electrical   3 of 13 items passed, 388 s
           fail slew/func/SS: 33 pins over; worst u_ring_node.address[7]$_DFFE_PP_/D 0.5928 ns (at most 0.32), load_slew23162/Y 0.5851 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst load_slew23162/Y 25.11 fF (at most 23.04)
   FAIL  drc          3 of 4 items passed, 2234 s
           fail rule/M4.S.2: 168 of 'Min. horizontal spacing between M4 : 40nm' at (81.69, 104.75) in prach, ...
   ERROR record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.022722 hold_slack_ns=0.005289 ...

* ``electrical`` is a fault of this layout, not of the command. Every pin
  over the limit lies in the ring node's region or at its south edge, the
  place that the congestion map shows at 100%: the wire from
  ``load_slew23162`` (an ``HB1xp67`` at y = 155 um) to
  ``u_ring_node.address[7]`` (y = 172 um) carries 26.1 fF for 17 um of
  distance, so the router detoured it, and the ring node's scan links
  (``SI`` pins behind ``hold*`` delay cells) read 340 to 375 ps. The flow's
  own extraction of the final layout shows the same pins (up to 626 ps). The
  routed repair (``flow/eco.tcl``) fixes slew before the shift repair, whose
  delay cells and reroute come after it, and nothing repairs slew after that.
  This is open: the next trial needs a region with more room around the
  node's scan links (or no scan links routed through its south edge) and a
  slew repair after the shift repair, and it has not been run.
* ``drc`` fails on M4.S.2 alone, at the SRAM pins, as at the other levels.
  The deck's draws ``--seed 2`` and ``--seed 3`` on the same GDS gave 76
  and 86 markers, and in all three draws every connected pin beside a
  stripe end that a window held whole carried a marker (91 of 91, 42 of 42,
  49 of 49; ``scripts/macro_pin_windows.py``), and every marker lies at such
  a pin (``scripts/check_macro_pins.py``). The row is now in
  ``signoff/pending`` as a ``tool:`` row.
* ``record`` needs a recorded run of the level, which only the release
  procedure writes.

The other figures of this run:

=====================================  ==============================
Figure                                 Trial 3
=====================================  ==============================
Setup, func, SS / TT / FF              +22.7 / +141.8 / +200.3 ps
Hold, func, SS / TT / FF               +30.0 / +17.4 / +8.9 ps
Setup, shift, SS / TT / FF             +3543.7 / +3684.6 / +3762.5 ps
Hold, shift, SS / TT / FF              +30.0 / +17.4 / +5.3 ps
Static drop, VDD / VSS                 2.09% / 1.64%
Power on the workload                  89.3 mW
Wire length                            799,058 um
Standard-cell area                     15,387 um2
Cells synthesized, placed              86,285, 104,794
=====================================  ==============================

The static drop rose from 1.90% to 2.09% on VDD, a factor of 1.10, below the
plan's estimate of 1.25 for the logic's density. The project's own checks
(loops, scan shift, cell shares on sign-off's parasitics) were not run on
this layout; ``scripts/check_clocks.py`` on the flow's extraction gave the
insertion delay, skew and offsets of the table above.

Trial 4: slew repair after the shift repair
-------------------------------------------

The flow's routed shift repair (``flow/shift_eco.tcl``) now also repairs
slew and capacitance when ``FLOW_SHIFT_SLEW_REPAIR`` is 1 (the derivative's
setting; release 1.0 and the ECO leave it unset and keep three rounds of
hold repair alone). Each round counts the pins over their limits on the
extracted wires, repairs them with ``repair_design`` at 10% margins next to
the round's delay cells, routes the changed nets and extracts again, and the
rounds go on until hold and slew both hold. Placement, tree and routing up to
the shift repair are those of trial 3 (the placed DEF is the same byte for
byte). In the flow's log, the first round found 7 pins over the slew limit
and 1 over the capacitance limit in shift mode (``repair_design`` itself
counted 37 slew and 1 capacitance violations inside its margin, resized 29
cells and added 21 buffers), the second 13 (after the new delay cells; 6
resized, 4 buffers), and the third and fourth none. The flow's final
summary: setup +9.9 ps at SS, hold +8.4 ps at FF and +29.0 ps at SS, 104,747
cells, hold buffers 5.09% of the standard-cell area, SLVT 4.9%.

``signoff run signoff/prach_dense.toml --only
parasitics,slack,clocks,electrical,placement,power,ir -j 12 --out
build/signoff/dense_t4`` on that layout (24 minutes; the working tree of
this commit) gave SIGNOFF PARTIAL with all seven checks passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 48 s
   PASS  electrical   13 of 13 items passed, 419 s
   PASS  parasitics   3 of 3 items passed, 420 s
   PASS  slack        45 of 45 items passed, 422 s
   PASS  clocks       13 of 13 items passed, 852 s
   PASS  power        4 of 4 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1411 s

``electrical`` now reads 0 pins over at every corner, the worst slew at SS
being 291.1 ps at ``rebuffer6095/A`` and the worst load 12.61 fF at
``hold23291/Y``. The timing figures moved by at most 2.1 ps from trial 3:
setup func SS/TT/FF +22.7/+141.5/+200.1 ps, hold func +27.9/+16.0/+7.5 ps,
shift hold +27.9/+16.0/+5.7 ps, static drop 2.09% VDD and 1.64% VSS, power
89.3 mW, 104,823 placed instances.

The project's own checks on this layout (``check-clocks``, ``check-cells``,
``check-scan`` and ``check-loops`` of ``mk/checks.mk`` with the loops on the
parasitics of that run) passed: insertion delay 332.1 ps at SS (late derate
360.4 ps), skew 33.9 ps at SS and 24.7 ps at FF, SRAM offsets 81.7 to 93.9 ps
at SS and 59.1 to 69.7 ps at FF against the derivative's schedule of 82 and
61 ps, loops at SS: profile add +87.3 ps, CIC integrator add +49.3 ps and
integrator input +26.3 ps, all without an offset, hold buffers 5.09%, SLVT
4.91%, starting utilization 64.01%, and the scan shift through all 16
chains. Trial 4 is the derivative's layout for release 1.2.
