Raw reset past the reset synchronizer
=====================================

Sign-off's crossing check was run once on the placed netlist, from a scratch
configuration in the build folder that named ``placed.def`` as the layout.
The synchronizers of the configuration transfer, the Gray-coded counters and
the qualified configuration bus passed. The reset entry failed:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 94 s
           fail reset/core_rst_n: core_rst_n reaches u_capture.g_slot[0].u_slot_gate.u_cell.ENA,
           which is no flip-flop ... and 3437 more

Synthesis builds the test-mode bypass of the reset synchronizer
(``test_mode ? ~reset_n : ~stages[1]``) as one ``OA222`` that also holds the
consensus term ``core_rst_n | stages[1]``, so that an unknown select still
gives a known output. With ``test_mode`` held at 0 the term is redundant, but
it still joins ``core_rst_n`` to the synchronized reset, and the check follows
structure.

A ``set_dont_touch`` on the two synchronized reset nets, to give the
multiplexer a driver of its own, left the consensus term in place and barred
buffering of the reset tree:

=============================  ============  ================
Figure                         Before        With dont_touch
=============================  ============  ================
Synthesis worst slack (ps)     -161          -1435
Raw reset past synchronizer    yes           yes
=============================  ============  ================

The change was taken back. The bypass needs a form that synthesis cannot
merge, for example a kit multiplexer cell instantiated in the reset
synchronizer wrapper. Until then the crossing check fails.
Crossings are not part of CI.
