Clock tree, supply grid and routing layers
==========================================

The first whole sign-off (run 13) left four misses in the layout: the
insertion delay of ``core_clk``, the static drop on ``VDD``, the slew of the
inverted ``test_mode`` net and 104 DRC markers. Each was traced to its cause
and fixed in the scripts of commits 70595f9 and 3f28da6. The figures below
come from trial builds of those scripts in scratch folders, measured with
``scripts/check_clocks.py`` and with ``signoff run --only`` on each trial
layout. Run 16 is the whole sign-off of the same scripts from a clean
checkout.

Insertion delay
---------------

The latest flip-flops of run 13 saw the clock 395 ps late at SS. Their path
showed where the time went:

.. code-block:: text

   67.0   91.7 ^ _123786_/Y (OA222x2_ASAP7_75t_SL)          6 roots on the multiplexer
   45.3  138.6 ^ clock_root/Y (BUFx24_ASAP7_75t_L)           71.5 fF, 68 fF of it wire
   73.9  212.5 ^ clock_flops_1_1_tap/A (BUFx16f_ASAP7_75t_L) 225 ps slew at the far tap

One trunk took the clock from the pin to all four flip-flop taps, and the
multiplexer drove six roots. The tree now has one SLVT driver beside the
multiplexer and eight SLVT roots, one flip-flop trunk and one gate trunk for
each quadrant. With the roots beside the pin, each gate trunk still reached
its quadrant's gate taps and large gates with about 62 fF, and the first pad
in front of the latest gate took 118 ps. A hub in the middle of each
quadrant's gates and, at last, roots at the centre of the core split every
path into two buffered wires of about 100 um. Leaf buffers, taps and clock
gates moved to SLVT, about 1% of the instances.

After routing, the macro branch landed 96.8 ps before the flip-flops against
82 scheduled, and one 24 ps pad left ``cap_mem_b1p1`` at 66.6 ps, outside the
15 ps window. The routed arrivals of the eight macros spread by 10 ps, so
the routed repair now pads the branch with 15 ps SLVT pads, to the count that
leaves the farthest macro nearest the schedule.

=====================================  =============  ============  =============
Figure, SS unless stated               Run 13         Star trunks   Centre roots
=====================================  =============  ============  =============
Insertion delay (ps)                   380.7          347.3         342.6
Skew, SS / FF (ps)                     38.3 / 49.7    43.9 / 54.4   31.3 / 24.3
SRAM offsets, SS (ps, 82 scheduled)    70.5 to 77.3   83.2 to 94.6  75.1 to 84.8
SRAM offsets, FF (ps, 55 scheduled)    51.3 to 60.2   59.0 to 61.9  60.2 to 62.2
SLVT share of instances                2.96%          3.9%          4.0%
Hold buffers, share of cell area       6.44%          6.00%         5.95%
=====================================  =============  ============  =============

Slew of the test-mode nets
--------------------------

The estimate ahead of the post-tree repair passes constant nets by. The
repair lifts the case analysis on ``test_mode`` and ``scan_en``, but the
estimate had been made before, so the select net of both clock multiplexers
kept zero wire and a size-1 inverter drove 140 um of it (0.495 ns routed).
The estimate is now made again after the case analysis is lifted, and the
routed repair also repairs slew on the extracted wires. That second step
caught a size-1 inverter that setup repair had left driving eight loads
over 36 um (0.330 ns, ``rebuffer626``). ``signoff run --only
slack,electrical,clocks`` on the trial with star trunks and gate hubs, roots
still beside the pin, then passed every item:

.. code-block:: text

   PASS  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row prach:electrical:slew/*: remove the row
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed

Static drop
-----------

Near a bump, cells already saw 15 mV of the 23.6 mV worst drop, and the east
third of the core 18 to 22 mV. M8 and M9 have 0.4 ohm per square in the
sign-off's analysis, and their straps were 1.6 um every 21.6 um. The straps
are now 2.0 um, the kit's maximum width, every 10.8 um. With the same bump
array and one feed point a bump, the drop fell from 3.38% to 1.93% on
``VDD``.

A second trial kept the old grid and took each bump as five points along 13
um of its strap, as a 16 um pad would feed it. It read 1.99% on ``VDD`` and
1.91% on ``VSS``, but changes only the statement of the feed, so it was not
taken.

DRC
---

The two V0.M1.AUX.3 markers lay where the router had drawn M1 jogs between
two VIA12 on one cell pin, which made M1 wider than the V0 cut below it.
Detailed routing now starts at M2, and the marker is gone.

The 102 M4.S.2 markers lie at the signal pins of the capture macros. Each
SRAM abstract ends its M4 supply stripes 24 nm from the signal pin in the
same row, so a wire that lands on such a pin is 24 nm from the stripe
against the rule's 40 nm. A quarter of the pins are in such rows:

.. code-block:: text

   check_macro_pins: fakeram7_256x256, 523 M4 signal pins, 131 of them beside the end of a supply stripe
   check_macro_pins: fakeram_256x128, 267 M4 signal pins, 67 of them beside the end of a supply stripe
   check_macro_pins: fakeram_256x64, 139 M4 signal pins, 35 of them beside the end of a supply stripe
   check_macro_pins: 102 M4.S.2 markers in build/signoff/trial_d_drc/drc/violations.txt
   check_macro_pins: PASS, every M4.S.2 marker lies between a macro pin and the end of its row's supply stripe

No layout that connects these macros can meet the rule, so the item stays
open as a fault of the sign-off command's list of stock rules, and
``scripts/check_macro_pins.py`` stands in for it. On the trial layout the
deck found no other rule beyond a stock block's, with the wider M8 and M9
straps in place.

Not checked
-----------

The trials ran only the checks named above. The whole sign-off of these
scripts is run 16.
