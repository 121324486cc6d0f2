Early sign-off of the constraints
=================================

The first ``signoff run --early`` on the placed DEF failed on three gaps:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
           fail input_delay/shift: 2 inputs have no set_input_delay: core_clk, ring_clk
   FAIL  sdc          21 of 22 items passed
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more:
           no [[timing.port]] gives input_ns

The specification's limits give the scan ports a budget in shift mode only,
and the clocks of one mode are plain inputs in the other. The function-mode
constraints now hold ``scan_clk`` and ``scan_in`` at 0 and give ``scan_out``
no delay (it is constant behind the AND with ``scan_en``). The shift-mode
constraints hold ``core_clk`` and ``ring_clk`` at 0. Each case analysis has
its reason beside it.

==============  ========  ========
Check           Before    After
==============  ========  ========
lock            pass      pass
placement       pass      pass
exceptions      pass      pass
constrained     fail      pass
sdc             fail      pass
==============  ========  ========

The early run judges constraints and taps only. Slack, clock latency and
what each port delay counts from wait for the clock tree and routing.
