RTL freeze
==========

The RTL is frozen at the commit that carries this record. The first whole
sign-off run (run 13) and the routed layout before it called for no change
to the RTL: every functional check passed, every slack item passed in both
modes at SS, TT and FF, and the misses that remain (the insertion delay and
the slew of the test-mode select net) belong to the layout. The last RTL
changes before the freeze were these:

=====================================  =================================================
Change                                 Reason
=====================================  =================================================
``rpt_valid`` forced low in reset      A report could leave in the cycle after the reset
                                       was asserted (four-state reset test, R5)
Reset bypass written as one AND        Sign-off's crossing check failed on the consensus
                                       term that synthesis added (run 07)
Sidelobe rule widened to four bins     The model showed a false preamble three bins from
                                       a strong one (design review S2)
=====================================  =================================================

The outline follows from the measured standard-cell area at the starting
utilization of 56% and the 1.3:1 landscape aspect of the requirements:

=======================================  ======================
Figure (run 08, synthesis at commit      Value
8f18b9e; same RTL as the freeze)
=======================================  ======================
Standard-cell area, synthesized          12,666 um2
Macro area                               16,088 um2
Core                                     259.308 x 199.530 um
Die                                      263.628 x 203.850 um
Utilization at the floorplan             55.93%
=======================================  ======================

The Makefile now gives this core as ``CORE_SIZE``, so later netlists keep
the outline. After the freeze an RTL change needs a reason from a report, a
review or a failing test, and CI runs the coverage check on every landing.
