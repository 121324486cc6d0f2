First placement of the whole RTL
================================

This is the first run with every unit written and all eight macros in the
netlist. Synthesis at SS gave 80,091 cells, of which 15,622 are flip-flops,
91 clock gates and 8 macros. SLVT is 0.5% of the cells. The estimate of the
layout missed the clock by 5 ps:

.. code-block:: text

   Note: [FLOW-040] 80099 cells, 15622 of them registers, area 27442.9; the clock of 814 ps
   is missed by 5 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_core_reset_sync.stages[1]$_DFF_PN0_/QN to rpt_valid

The floorplan sized the core at 254.5 x 195.8 um from 11,620 um2 of cells
and 16,088 um2 of macros, which is 55.98% with taps. The core is high enough
for the stacked capture and profile columns, so the fallback row was not
used.

After the scan swap (15,618 flip-flops, the 4 reset synchronizer stages left
plain), timing-driven global placement, stitching into 15 chains of 956
``core_clk`` flip-flops and one of 1,278 ``ring_clk`` flip-flops, repair and
detailed placement:

===============================  =====================  ===========
Figure                           Synthesis estimate     Placed
===============================  =====================  ===========
WNS, core_clk (ps)               -5                     +26.1
TNS (ps)                                                0
Cells                            80,091                 83,699
SLVT share                       0.5%                   4.0%
===============================  =====================  ===========

Placed timing uses ideal clocks, 5% derates, 10% on the macros and 25 ps of
setup uncertainty, with wires estimated from the placement. The worst
``core_clk`` paths by unit were all above 26 ps. The latest path of
synthesis, from the core reset synchronizer through the gate that holds
``rpt_valid`` low in reset to the port, met with 129 ps at placement, but it
is the one output that no register drives directly.

Repair first moved the reset synchronizer flip-flops to SLVT. The views of
every stage now bar RVT and SLVT flip-flops, so flip-flops stay LVT.
Hold, the clock tree and shift-mode timing were not run.
