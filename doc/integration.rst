Integration notes
=================

``prach`` is a hard block for the radio unit ASIC. The chip holds two copies,
one for each group of four receive chains. This page lists what you need to
place it, connect it, clock it and time it at the chip level. The ports and
their behaviour are in :doc:`interface`, the clocking and the scheduled
offsets in :doc:`clocking`, and the floorplan in :doc:`floorplan`.

Placing the block
-----------------

The block is a rectangle with its pins on four edges, grouped by interface:

=======  =========================================================
Edge     Pins
=======  =========================================================
West     ``smp_*`` from the digital front end
East     ``rpt_*`` to the fronthaul packetizer
North    ``ring_*``, ``ring_clk``, ``ring_rst_n``
South    ``core_clk``, ``core_rst_n``, ``scan_clk``, ``test_mode``,
         ``scan_en``, ``scan_in``, ``scan_out``
=======  =========================================================

Signal routing inside the block uses M2 to M7. M8 and M9 carry its power
grid, and the supply pins ``VDD`` and ``VSS`` are M9 straps. Route chip-level
signals over the block on no layer at all, or on M8 and M9 only between the
block's straps.

Clocks and timing
-----------------

``core_clk`` must come from the sample-rate PLL at 1228.8 MHz and enter at
the south pin. The block's insertion delay is at most 350 ps at SS, to match
the sibling block, and the SRAM clock pins are scheduled early (see
:doc:`clocking`). ``ring_clk`` is asynchronous to ``core_clk``; every crossing
inside the block is synchronized, so no timing between the two clocks is
needed at the chip level.

The port budgets that the block was closed to are:

===================================  ========================================
Ports                                Budget, from the mean clock arrival
===================================  ========================================
``smp_*``, ``rpt_ready``             input 360 ps max, 40 ps min (core_clk)
``rpt_data``, ``rpt_valid``          output 330 ps max, 0 min (core_clk)
``ring_in_*``                        input 4.0 ns max, 0 min (ring_clk)
``ring_out_*``                       output 4.0 ns max, 0 min (ring_clk)
all ports, shift mode                3.0 ns in and out (scan_clk)
===================================  ========================================

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 10 fF load. ``rpt_ready`` reaches the report output stage without a
port register, so the packetizer must drive it from a register close to the
east edge.

The timing views are written in one session for each corner, from an SDC
without the slow library's driving cells, so that the fast view carries the
fast clock-to-output and hides no hold miss at the chip level.

Register ring
-------------

Both copies can sit on one ring. Nodes are addressed by position: a frame
for the first node after the controller starts with hop count 0, one for the
second with hop count 1. Each node adds 2 ``ring_clk`` cycles of latency.

Power
-----

The static drop limit of the requirements (3% per rail) is the block's own
share, measured with the SRAM powers of the requirements (6 mW for each
256x256, 3 mW for each 256x128, 2 mW for the 256x64). The analysis feeds each
rail at one point per bump, with a bump on every fourth M9 strap of the rail
(43.2 um apart) and every 50 um along it, which is the array that the chip
must provide over the block. The drop of the chip grid above the block adds to it, so the chip
grid must hold its own drop to the chip budget less the block's.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF, the Liberty views at SS, TT and FF,
the netlist, the SPEF and the SDC of both modes. Figures that rest on the
SRAMs' typical-only timing views are estimates.
