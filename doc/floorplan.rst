Floorplan
=========

The block is laid out along its data flow from west to east: the sample
path at the west edge, the first capture buffer's column, the transform
channel with ``prod_mem`` at its north edge, the second capture column, the
profile pair, and the detector, report queue and ring node at the east and
north-east. ``flow/floorplan.tcl`` places every macro by a query on its
instance name, so the script holds for any size of the core.

Outline
-------

The starting utilization counts standard cells, taps and macros over the
core, as the floorplan tools and sign-off do. It is 56% at a landscape
aspect of 1.3:1, and the floorplan script sizes the core from the
synthesized netlist until the outline is frozen:

====================================  ==================
Figure (run 08)                       Value
====================================  ==================
Standard cells after synthesis        12,666 um2
Macros                                16,088 um2
Taps (counted as 0.4% of the core)    about 210 um2
Core                                  259.3 x 199.5 um
Die (2.16 um margin)                  263.6 x 203.9 um
Utilization at the floorplan          55.93%
====================================  ==================

The capture and profile columns each stack two 84 um macros with their
halos, which needs a core at least 172 um high. The core is 199.5 um high, so
the fallback of the plan (the profile pair and ``fir_mem`` in a row along
the south edge) is not needed. It would not help a lower core either,
because the capture columns need the same height; the script stops with an
error below 172 um.

Macros
------

Column positions are shares of the core width, so that the channels keep
their proportions when the outline changes. Each macro's pin edge faces the
logic that uses it.

============================  ========================  ========  ================
Macro                         Lower-left corner (um)    Orient    Pins face
============================  ========================  ========  ================
``fir_mem``                   2.16, 2.16                MY        east (FIR)
``cap_mem`` b0p0, b0p1        51.68, south and north    MY        east (engine)
``prod_mem``                  123.44, north             R0        west (engine)
``cap_mem`` b1p0, b1p1        175.88, south and north   R0        west (engine)
``pdp_mem`` 0, 1              219.67, south and north   MY        east (detector)
============================  ========================  ========  ================

Every macro has a 2 um halo, and a soft placement blockage 6 um wide beyond
the halo on its pin edge keeps the global placer out of the pin channel. The
blockage is soft, so the channel stays open for the pins' wires and for the
hold and repair buffers that the SRAM inputs need (about 50 ps of hold at
every corner). Row pieces under 10 um wide, as behind the macros, are
removed. Taps stand every 25 um, inside the kit's 30 um distance.

Pins
----

Pins are assigned to the edge of their interface: ``smp_*`` west, ``rpt_*``
east, ``ring_*`` north, and ``core_clk``, ``core_rst_n``, ``scan_clk``,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` south. ``core_clk``
enters in the middle of the south edge, below the transform channel, where
the port buffer, the test clock multiplexer and the first trunk buffer have
room because ``prod_mem`` stands at the north edge of that channel.

Power grid
----------

================  ======================  ===========  =======================
Layer             Direction               Width (um)   Pitch (um)
================  ======================  ===========  =======================
M1, M2            rails, following rows   0.018        0.54
M5                straps                  0.12         5.4
M6                straps                  0.288        5.4
M7                straps                  0.544        21.6
M8                straps                  2.0          10.8
M9                straps, supply pins     2.0          10.8
================  ======================  ===========  =======================

The M5 straps cross the macros' M4 supply pins through a macro grid. M6 and
M8 run in the same direction on this kit, so sparse M7 straps join them; they
take about 5% of the M7 signal tracks. The vias between M6 and M7 use a cut
pitch of 0.34 by 0.08 um and those between M8 and M9 a pitch of 0.114 um, as
the kit's deck needs. ``VDD`` and ``VSS`` leave the block as M9 straps.

M8 and M9 carry no signals, so their straps are 2.0 um wide, the kit's
maximum, at half the M7 pitch. Both layers have 0.4 ohm per square, and with
straps of 1.6 um every 21.6 um the drop between the bumps reached 3.4% on VDD
(``runs/13_first_signoff.rst``).

Signals route on M2 to M7. Wires on M1 left jogs beside cell pins that made M1
wider than the V0 cut under it, which the kit's deck flags, so M1 holds only
the cells' own shapes.
