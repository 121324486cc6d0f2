Drivers without parasitics in the clock check
=============================================

``check_clocks.py`` reads the routed layout's own SPEF (``final.spef``, which
the fill stage writes after ``final.odb``), and the timer reported 427
drivers without parasitics at SS and at FF. The two lists are the same, and
no driver has part of its parasitics. None of the 427 is on a clock net or
drives a clock pin that the check measures. Every one is an output that
drives nothing, so the router drew no wire for it and the extraction wrote no
net for it:

=====  ===============================================  ============================
Count  Class                                            Cause
=====  ===============================================  ============================
328    Full-adder outputs on a net with no load         324 ``CON`` and 4 ``SN``
                                                        pins of ``FAx1`` whose other
                                                        output alone is used
67     Full-adder outputs on no net                     35 ``CON`` and 32 ``SN``,
                                                        left open by synthesis
32     SRAM read outputs on a net with no load          ``rd_out[32]`` to
                                                        ``rd_out[63]`` of the FIR
                                                        history memory
=====  ===============================================  ============================

The 395 full adders are 395 of the 6,623 ``FAx1`` cells. In each, synthesis
uses only the sum or only the carry, and no cell has both outputs unused. The
FIR history memory is a 256 by 64 macro whose upper 32 read bits the FIR
leaves unread (``memory_unused``). There were no tie cells, fill or tap
cells, ports, clock-tree nets or nets with loads in the list. The 76 tie
cells and every port net are annotated.

These drivers are harmless to timing. No path passes through them or ends
on them, the timer takes each used output's delay from that output's own
load, and a net without loads has no wire to extract. From the check's
report and the timer's list:

.. code-block:: text

   SS: 427 drivers without parasitics, 0 with part of them
   SS: 328 cell outputs with no load, such as _094860_/CON (FAx1_ASAP7_75t_R, net _020156_, 0 loads, unrouted)
   SS: 67 cell outputs on no net, such as _098421_/SN (FAx1_ASAP7_75t_R, no net, 0 loads, unrouted)
   SS: 32 macro outputs with no load, such as u_fir.u_fir_mem.u_macro/rd_out[32] (fakeram_256x64, net _018847_, 0 loads, unrouted)

The check now fails when a driver without parasitics is on a clock net or
drives a measured clock pin, and counts the rest by class. It passed on the
routed SPEF at SS and FF with the figures of run 19 (insertion delay 342.6 ps,
skew 31.3 and 24.3 ps). On a copy of the SPEF without the net into the FIR
memory's clock pin (``make -f mk/checks.mk check-clocks-annotation-fails``)
it failed at both corners:

.. code-block:: text

   FAIL SS: clock net clknet_leaf_0_clock_sram has no full parasitics, driver clkbuf_leaf_0_clock_sram/Y (BUFx16f_ASAP7_75t_SL), clocks core_clk, routed, measured clock pin u_fir.u_fir_mem.u_macro/clk

=====================================  ================================  ================================
Item                                   Before                            After
=====================================  ================================  ================================
Drivers without parasitics, SS / FF    427 / 427, printed, not judged    427 / 427, by class, none on a
                                                                         clock net
Clock net without parasitics           PASS, FIR memory offset 89.7 ps   FAIL, driver and net printed
                                       at SS (84.8 with the net)
Unreadable list of drivers             not read                          check cannot run (exit 2)
=====================================  ================================  ================================

Sign-off's own extraction was not read here, because the check takes
``final.spef`` whenever it is newer than the layout. With estimated
parasitics, on the layout after the repair that follows the tree
(``post_tree.odb``), the timer lists 1,672 drivers, 1,146 of them on nets
with loads, and none on a clock net. Why the estimate leaves those 1,146 nets
out was not looked into.

The same 427 drivers, and no clock net among them, were listed at SS and FF
on the routed SPEF of the ECO layout (``make own-checks-eco``, run 25), where
the check passed with a skew of 30.9 ps at SS.
