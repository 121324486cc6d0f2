Shift-mode crossings on the routed layout
=========================================

After the shift-mode hold stage ahead of routing, sign-off still found the
ring-to-core crossings short of hold in shift mode:

.. code-block:: text

   fail hold/shift/FF: -0.079151 ns (at least 0), u_ring_node.ring_ack$_SDFF_PP0_/QN to
        u_config_sync.u_handshake_sync.first_stage[0]$_SDFF_PP0_/D; 354 of 36376 endpoints miss

On routed wires the core trunks are slower than estimated and the ring tree
is not, so the ring tree ran 76 ps ahead of the core tree:

.. code-block:: text

   clock balance: ring tree 75.8 ps before the core tree at slow

Two repairs on the routed layout were tried and dropped. Plain hold repair in
shift mode put 4,343 buffers on 366 endpoints, most of them at capture pins
that functional paths share, and functional setup at SS fell to -88.5 ps.
Repairing what was left at the capture pins after the other fixes inserted
3,286 buffers for 4 endpoints and again cost functional setup (-8.2 ps).

The routed repair stage now pads the ring tree straight after its
multiplexer (eight BUFx8), which leaves it 51 ps after the core tree. A
further stage in shift mode pads a failing crossing at the output of its
launching register, and a scan link or port path at its capture pin, with
RVT delay cells. With the ring tree late, no crossing was left on the final
layout, and six capture pins took seven delay cells.

=================================  ==============  ============
Figure (flow's extraction)         Before          After
=================================  ==============  ============
Ring tree against core tree (ps)   76 early        51 late
Shift hold at FF (ps)              -73.5           +1.7
Shift hold at SS (ps)              -30.5           +2.0
=================================  ==============  ============

``signoff run --only slack,electrical,clocks`` on that layout passed every
slack item (the tightest is shift-mode hold at FF, +0.05 ps) and every clock
item (clock-pin slew 37.7 ps at TT). It failed slew on the nets of
``test_mode`` and ``scan_en``, which both modes hold constant:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   fail slew/func/SS: 44 pins over; worst _123786_/A1 0.431 ns (at most 0.32)

The repair after the tree therefore releases the two test ports from case
analysis, as before, and now keeps 30% of each slew limit in hand on them.

=========================  =============  ===========  ================
Corner, mode               Setup (ps)     Hold (ps)    Source
=========================  =============  ===========  ================
SS, func                   +23.1          +34.0        sign-off
TT, func                   +138.4         +19.9        sign-off
FF, func                   +201.1         +8.1         sign-off
SS, shift                  +3195.0        +11.2        sign-off
FF, shift                  +3612.5        +0.05        sign-off
=========================  =============  ===========  ================

The final layout, built with that margin, reads 0 router markers, 0 antenna
violations and no overflow at global routing. In the flow's own extraction it
has +29.0 ps of setup at SS and +15.0 ps of hold at FF, hold buffers at 6.44%
and SLVT at 2.96% of the cells. The clock check on its own extracted wires
reads:

.. code-block:: text

   SS: insertion delay 380.7 ps, late 415.7 ps (limit 350 ps)
   SS: skew 38.3 ps (limit 80 ps), mean 363.3 ps
   FF: skew 49.7 ps (limit 80 ps), mean 232.2 ps
   SS offsets +70.5 to +77.3 ps, scheduled +82.0
   FF offsets +51.3 to +60.2 ps, scheduled +55.0

``signoff run --only slack,electrical`` on the final layout:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   fail slew/func/SS: 4 pins over; worst _123786_/A1 0.495 ns (at most 0.32), _123787_/A1 0.4871 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst _123786_/A1 0.3222 ns (at most 0.32)

=========================  =============  ===========
Final layout, sign-off     Setup (ps)     Hold (ps)
=========================  =============  ===========
SS, func                   +27.1          +34.5
TT, func                   +142.9         +21.9
FF, func                   +202.0         +7.5
SS, shift                  +3291.5        +32.3
FF, shift                  +3650.0        +4.3
=========================  =============  ===========

The margin cured the ``scan_en`` tree, but the inverted ``test_mode`` net
into both clock multiplexers and the reset bypass still slews at 0.495 ns.
Its driver needs a buffer tree of its own, which was not done. The insertion
delay is over its limit. The scan shift check could not trace the chains,
because it expects ``scan_out`` to leave straight from the AND with
``scan_en``, and the port buffer that sign-off asks for now stands between
them. The clock items were not run again on the final layout. The whole
sign-off, IR drop, DRC and LVS were not run.
