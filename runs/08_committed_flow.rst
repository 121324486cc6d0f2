Committed flow on the whole RTL
===============================

This run rebuilt the flow with ``make ci-flow`` on commit 8f18b9e, the first
commit that holds every unit, the constraints and the flow. The reset
synchronizer's test bypass had just been rewritten as one AND gate (run 07),
so synthesis ran again.

.. code-block:: text

   cells        85765
   flip-flops   17406
   clock gates  91
   macros       8
   SLVT         186 (0.2%)
   worst slack max 28.6
   tns max 0.0
   Verdict: EQUIVALENT (exit 0)
   utilization 55.93% of a 259.31 x 199.53 um core
   check_placed caught the turned macro

=====================================  ================  ================
Figure                                 Run 06            Run 08
=====================================  ================  ================
Synthesized cells                      85,534            85,765
Synthesis worst slack estimate (ps)    -6                -321
Placed WNS, core_clk at SS (ps)        +24.6             +28.6
Placed TNS (ps)                        0                 0
Core (um)                              259.2 x 199.3     259.3 x 199.5
=====================================  ================  ================

The synthesis estimate's worst path runs from the mixer's output register
through the sign extension (fanout 55) into the first CIC integrator of each
stream. Placement repair recovers it, and the placed worst path is again
that integrator's one-cycle add. The parameter P stays at 2: synthesis of
the processing side alone gave 50,873 cells at P = 2 and 75,140 at P = 4,
so the block at P = 2 (85,765) is the nearest to the 50,000-instance
estimate of the requirements.

Sign-off's crossing and structure checks were then run on the placed
netlist from a scratch configuration that names ``placed.def`` as the
layout, and both passed, so the AND form cured run 07's failure:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 38 s
   PASS  crossings    7 of 7 items passed, 77 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/core_rst_n

Not run here: the clock tree, routing, hold and shift-mode timing.
