Equivalence of the first synthesized netlists
=============================================

The first equivalence job on the synthesized netlist (9,570 cells, most units
still empty) ended without an answer:

.. code-block:: text

   diagnosis: registers without partner (no port rests on them): golden _1483_[35],
   candidate u_fir.u_queue.g_entry[0].u_gate.u_cell ... and 210 more
   Verdict: INCONCLUSIVE (exit 2): ... name the reset, which may be core_rst_n=0, ring_rst_n=0

The reference had dropped the clock gates whose registers nothing reads yet,
while synthesis keeps every register and so every gate. The reference is now
written with all boxes kept, and the job names both resets, holds
``scan_en`` and ``test_mode`` at 0 and lets an x of the RTL take any value,
because the reference findings list undriven nets of the units still being
written.

The second job stopped at the FIR memory:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): unmatched-free-variables box u_fir.u_fir_mem.u_macro
   of type cell:fakeram_256x64 has no partner

Synthesis had removed ``fir_mem`` because nothing read its data until the
capture unit was written. Synthesis now keeps every macro
(``-keep_macros``), so the floorplan always sees all eight.

=================================  ==============  ==========
Netlist                            Before          After
=================================  ==============  ==========
Synthesized, 30,827 cells          exit 2          equivalent
Time of the proof                                  47 s
=================================  ==============  ==========

Register pairing was left free (mode ``replace``), so the proof holds from a
reset with both resets named. Glitches on clocks and resets are not looked
for (``control_rule: off``).
