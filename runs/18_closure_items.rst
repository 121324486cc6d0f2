M4.S.2 windows, loop slack and shift hold
=========================================

This run settled three open points of run 16 on the routed layout: whether
the M4 spacing rule at the SRAM pins can be met, whether the two one-cycle
loops of the architecture need a clock offset, and the thin shift-mode hold
at FF. The DRC draws ran on run 16's GDS (clean checkout of 54c742f). The
loop and hold figures come from the layout of commit 6f477a7, built with
``make gds final FLOW_THREADS=8`` and timed with ``signoff run
signoff/prach.toml --only slack -j 4`` in its own output folder.

M4.S.2 at the SRAM pins
-----------------------

The sign-off deck runs on 114 of the die's 567 windows, drawn by the seed.
``signoff run signoff/prach.toml --only drc --seed N -j 4`` ran with seeds 2
and 3 beside run 16's default draw. ``scripts/macro_pin_windows.py`` then
looked, in every window, for pins that lie 24 nm from the end of a supply
stripe in their row and that the window holds whole (metal on both sides of
the gap), and for a marker of the rule in that window's own report. A marker
inside a window's margin is left out of ``violations.txt``, so the window
reports are read, not the summary.

=======  ===============  ==============================  ==================
Draw     Judged markers   Connected pins held whole        Of them marked
=======  ===============  ==============================  ==================
default  102              85                              85
seed 2   134              138                             138
seed 3   16               27                              27
=======  ===============  ==============================  ==================

No connected pin of that kind was clean in any draw, and every judged marker
lies at such a pin (``scripts/check_macro_pins.py``). The pin is 24 nm wide
at the macro edge and its stripe ends 24 nm inside, so any metal that covers
the pin stands 24 nm from the stripe. An early count by 10 um tile found 17
clean pins, which turned out to be pins whose wire lay in the margin of the
next window and was never drawn together with the stripe. The ``tool:`` row
stays in ``signoff/pending`` with these counts. ``make drc-seeds`` repeats
the two extra draws and the count.

Loop register groups
--------------------

``scripts/check_loops.py`` times the profile read through the saturating add
into ``total`` and the CIC integrators' adds, on sign-off's extracted
parasitics at SS and FF:

.. code-block:: text

   SS: profile_add setup +49.3 ps, u_processor.u_combiner.u_pdp_mem0.u_macro/rd_out[4] -> u_processor.u_combiner.total[24]$_DFFE_PP_/D
   SS: integrator_add setup +35.6 ps, u_cic.g_stream[0].g_stage[0].u_integrator.sum_i[7]$_SDFF_PP0_/QN -> u_cic.g_stream[0].g_stage[0].u_integrator.sum_i[23]$_SDFF_PP0_/D
   FF: profile_add setup +278.8 ps, u_processor.u_combiner.u_pdp_mem0.u_macro/rd_out[37] -> u_processor.u_combiner.total[56]$_DFFE_PP_/D
   FF: integrator_add setup +382.5 ps, u_cic.g_stream[0].g_stage[0].u_integrator.sum_i[7]$_SDFF_PP0_/QN -> u_cic.g_stream[0].g_stage[0].u_integrator.sum_i[34]$_SDFF_PP0_/D
   check_loops: PASS, both loops hold at least 10.0 ps at SS without an offset

Both loops keep over 10 ps at SS, so neither register group gets an offset.
The decision and the figures stand in ``constraints/clock_offsets.rst``.

Shift-mode hold at FF
---------------------

Run 16's worst shift hold at FF was +1.3 ps, from
``u_ring_node.ring_set[193]`` to ``u_config_sync.armed[193]``, a bit of the
configuration transfer. In shift mode both ends run on ``scan_clk``, but the
launch comes through the ring node's branch at 194 ps and the capture through
a core clock gate at 261 ps, so three cells and one delay cell had to cover
67 ps of skew. The shift ECO had padded such paths to 3 ps on the router's
extraction, and sign-off's extraction read 1.8 ps less.

The margin of the shift ECO went to 8 ps. A first trial gave it to every
path, which also padded the capture pin of ``rpt_ready`` into
``u_report_queue.output_valid``, a functional input, and the flow's setup at
SS fell from +18.6 to -6.6 ps on that path. Port paths therefore keep 3 ps,
and launching registers and scan links get 8 ps.

=============================  ======================  ======================
Figure                         Run 16                  This run
=============================  ======================  ======================
Shift hold, FF (sign-off)      +1.3 ps                 +3.9 ps
Shift hold, SS / TT            +12.3 / +12.9 ps        +24.7 / +16.7 ps
Func setup, SS (sign-off)      +24.0 ps                +24.0 ps
Func hold, SS / TT / FF        +38.7 / +22.9 / +13.9   +38.7 / +22.9 / +13.9
Delay cells of the shift ECO   642                     721
Hold buffers, share of area    5.95%                   5.99%
=============================  ======================  ======================

The worst shift hold at FF is now the sample input ``smp_q[15]`` into
``u_ingress.sample_q[15]`` at +3.9 ps, a port path that keeps the 3 ps
margin for the reason above. The ring-to-core crossings all read over 8 ps.

Not checked here: the whole sign-off of this layout, which is run 19.
