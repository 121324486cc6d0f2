Functional ECO 1 on the routed layout of release 1.0
====================================================

The detector's boundary rule (run 21) was brought into the routed layout of
release 1.0 as a functional ECO. The frozen sources stay as they are:
``make`` still builds the 1.0 layout in ``build/flow``, and ``mk/eco.mk``
patches a copy (``eco/eco1_rtl.patch``, ``eco/eco1_tests.patch``), synthesizes
it with the frozen script and builds the ECO layout in ``build/eco1`` from
``build/flow/final.odb``. The figures below come from ``make eco-layout
eco-gds FLOW_THREADS=8`` at commit 4a265e6, the commit of release 1.1, which
builds the same layout in the clean clone of run 25.

Stages
------

==================  ==============================================================  ==========================
Stage               What it does                                                    Database
==================  ==============================================================  ==========================
synthesis           The patched RTL with ``tools/synth.tcl``: 86,270 cells,         ``eco1/synth/prach.v``
                    17,477 registers (release 1.0: 85,773 and 17,406)
patch               ``scripts/eco_patch.py`` simulates every cone of both           ``eco1/changes.tsv``
                    netlists and of the routed one from the same 2,048 random
                    words at registers, macro outputs and ports. 71 registers
                    are new and one changes
                    (``u_detector.candidate_side_clear``). Their cones are
                    copied, 426 gates, reusing 196 routed nets of the same
                    value nearest the detector, at most four new loads each
``eco1_netlist``    Adds the cells, rewires the changed register, removes           ``eco1_netlist.odb``
                    the one gate left driving nothing, stitches the new
                    registers into the scan chains and hangs them on the
                    clock tree
``eco1_place``      Legalizes the new cells with every released cell locked,        ``eco1_place.odb``
                    removes the wires of the 747 nets whose pins changed and
                    routes them globally
``eco1_route``      Routes those nets in detail (0 markers)                         ``detail_route.odb``
``eco1_repair``     Repairs slew, setup (to 15 ps) and hold (to 5 ps) with          ``eco.odb``
                    every released cell and untouched net held, and routes
                    what changed
``shift_eco``       The frozen flow's shift repair: nothing to pad                  ``shift_eco.odb``
``final``           The frozen flow's fill and outputs                              ``final.odb``, ``.def``,
                                                                                    ``.v``, ``.spef``, ``.gds``
==================  ==============================================================  ==========================

The whole ECO runs in about three minutes. The 71 registers join the three
core chains that pass the detector (12 to 14, now 1,096, 1,100 and 1,100
flip-flops, against 1,074 and 1,075 in the other twelve), each ahead of its
nearest chain flip-flop; the longest new scan link is 11.2 um. Filling all
fifteen core chains evenly would have run scan wires of up to 240 um across
the die. Every core chain stays shorter than the ring chain (1,278), so a
shift takes as many cycles as before. Each new register hangs on the leaf
net of the nearest detector register with the same clock; only leaf buffers
of the tree are taken.

Four builds
-----------

The first build reused every routed net of the same cone and repaired with
the frozen flow's routed repair stage (``flow/eco.tcl``). Two nets, a reset
term and a sweep decode, took over 60 new loads each (slew 543 and 1,184 ps)
and setup at SS fell to -416.7 ps before repair. The frozen repair then
resized 487 cells across the block to reach +7.2 ps. Its sign-off failed
``equiv`` and ``rtl``: the comparison had read the SRAMs' bus outputs as
undriven, so every cone behind an SRAM looked constant and matched unrelated
nets; it also failed ``parasitics``, ``power`` and ``ir``, because the new
registers' brackets were not escaped in the database, and the extraction read
``edge_first[38]`` as a bit of a bus.

The second build read the buses, never reused constants, capped new loads
at four a net, escaped the names and held every released cell during repair.
The repair reached +18.4 ps, but ten new registers had joined a balancing
pad's net and came out 30 ps ahead of the mean clock arrival: skew at SS was
80.1 ps against the limit of 80. The third build took only nets of the
tree's leaf buffers. Its whole sign-off, stopped after 22 minutes, had
passed every check it reached but ``equiv``: two new registers, ``edge_first[27]`` and ``edge_first[57]``, read a wrong
write decode. A decode of one window out of 64, ANDed with the sweep and
emit terms, is 1 on almost none of the random words, so it matched another
rare net of the routed design; the routed netlist's escaped register names
had also given its registers other random words than the synthesized ones.
The fourth build drops those escapes, draws 2,048 random words and copies
every cone whose value has fewer than 64 ones or zeros. It gives the figures
below, and sign-off's ``equiv`` proved it (run 25).

Figures
-------

On the router's own extraction, at the end of each stage:

============================  ===============  =====================  ==============
Figure                        Release 1.0      ECO before repair      ECO final
============================  ===============  =====================  ==============
Setup, func, SS               +18.6 ps         -159.8 ps              +15.4 ps
Hold, func, FF                +14.8 ps         -16.0 ps               +14.8 ps
Hold, func, SS                +38.8 ps         -1.6 ps                +38.8 ps
Setup, shift, SS              +3,326.4 ps                             +3,325.9 ps
Hold, shift, FF               +5.8 ps                                 +5.5 ps
Hold, shift, SS               +24.8 ps                                +24.8 ps
Cells                         106,795          107,291                107,354
Standard-cell area            15,561.5 um2     15,624.7 um2           15,628.6 um2
Hold buffers                  5.99%            5.97%                  5.99%
============================  ===============  =====================  ==============

The repair inserted 62 hold buffers and 1 slew buffer and sized 55 new cells
(51 of them to another threshold flavour). Sign-off's figures of the ECO
layout, and the frozen check's counts of cells added, removed, resized and
moved and nets rerouted, are in run 25.

Bounds of the ECO
-----------------

``signoff/prach_eco1.toml`` bounds three figures of its ``[frozen]`` check.
Synthesis of the changed RTL adds 497 cells, 71 of them registers, so the
copied cones hold at most about 430 gates; repair of the new paths adds at
most two buffers a new register (142). That gives ``cells_added`` at most
650. Every released cell is locked in each legalization, so ``cells_moved``
is 0. The rerouted nets are the 747 whose pins the change touched, at most
two for each repair buffer (148), and the few nets that legalization of the
repair's cells moves, so ``nets_rerouted`` is at most 1,000.

Not done: the chains were not rebalanced across all fifteen core chains (see
above), and the ECO reuses no spare cells, since the released layout has
none.
