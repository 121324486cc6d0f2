Shift hold at smp_q[15] in the hand-off views
=============================================

Since run 19 three views read scan shift hold at FF from ``smp_q[15]`` into
``u_ingress.sample_q[15]`` differently. Flat timing of the routed netlist
with the stand-alone shift SDC read -3.86 ps, the FF shift Liberty model
-3.88 ps, and the sign-off command +3.9 ps. Release 1.1 asked the chip for
5 ps of extra hold on the tester inputs to cover the gap.

Cause
-----

Every port budget of ``constraints/prach_shift.sdc`` counts from the clock
arrival at one register, the one nearest the mean arrival of the clock's
registers (``at_mean_arrival``). That register is picked when the SDC is
read, from the clock arrivals that the timer has at that moment.
``flow/views.tcl`` and ``flow/view_sdc.tcl`` read the SDC first and the
extracted parasitics after it, so the register was picked on an unextracted
clock tree. The sign-off command reads the parasitics first.

The same routed ECO layout at FF in shift mode, read both ways with the
router's extraction (``final.spef``):

=============================  ===================================  ==================================
Order                          Reference register (early : late)    Hold, ``smp_q[15]``
=============================  ===================================  ==================================
SDC, then parasitics (before)  ``u_processor.u_engine.g_buffer[1]   -3.86 ps
                               .g_input[0].g_butterfly[1]
                               .stored[18]`` (201.5 : 242.6 ps)
Parasitics, then SDC           ``u_cic.g_comb[2].g_stream[0]        +2.44 ps
                               .history_q[25]`` (207.8 : 250.0 ps)
=============================  ===================================  ==================================

The mean register arrival is 229.2 ps in both. The register picked before
the extraction lies 7 ps early of that mean on the extracted tree (midway
arrival 222.1 ps), so every shift input's hold counted from an edge 6.3 ps
earlier than the sign-off command's. Both orders apply the derates alike:
the launching edge at the reference register takes the early derate, the
capturing register the late one, and the clock reconvergence credit is 0 in
both (the view scripts' own slack lists with and without the credit were
equal). The gap was therefore not a difference in on-chip variation, and
the 5% derates of the specification hold in every view. The rest of the
7.8 ps gap to the sign-off command comes from its own extraction (the
reference register the command picks, ``u_cic.g_comb[3].g_stream[1]
.history_i[1]``, is reached at 211.0 ps early there).

Fix
---

Both view scripts now read the parasitics before the constraints. This
changes no constraint: the stand-alone SDC still resolves each budget from
the early or late arrival at the reference register, and now names a
register that lies on the mean (``u_fir.u_mac.partial[19]``, 208.0 ps early
and 250.3 ps late at FF). The release 1.0 views were written with the old
order and keep their note in the integration notes.

``make handoff view-check FLOW_THREADS=2`` on the rebuilt ECO layout of run
26 (commit fe06c27 for the scripts) gives, for the tester inputs in shift at FF:

=======================================  ===========  ===========
View                                     Before       After
=======================================  ===========  ===========
Flat, stand-alone SDC (worst input)      -3.88 ps     +2.3 ps
FF shift Liberty model (worst input)     -3.97 ps     +2.3 ps
Sign-off command (worst hold, shift FF)  +3.8 ps      +3.8 ps
=======================================  ===========  ===========

Every model still reads within 0.74 ps of flat timing (``view_compare: PASS``).

Worst shift hold paths at FF
----------------------------

The 20 worst hold endpoints in scan shift at FF, each with its worst path.
The stand-alone view is the router's extraction with the stand-alone
``prach_shift_FF.sdc``; the sign-off view is the command's layout and
parasitics of ``build/signoff_eco_check`` with the project's shift SDC, read
after the parasitics as the command does. Both lists are from the ECO layout
of run 26.

=========================================  ===============  ==============
Endpoint (all from the input of the same   Stand-alone      Sign-off
name except where given)                   (ps)             (ps)
=========================================  ===============  ==============
``u_report_queue.buffer_count[0]``         +2.34            +3.83
(from ``rpt_ready``)
``u_ingress.sample_q[15]``                 +2.64            +3.91
``u_ingress.sample_q[5]``                  +3.34            +4.57
``u_ingress.sample_q[13]``                 +3.65            +4.96
``u_ingress.sample_q[4]``                  +3.65            +4.12
``u_ingress.sample_q[11]``                 +3.68            +4.80
``u_ingress.sample_q[9]``                  +3.79            +4.93
``u_ingress.sample_i[1]``                  +4.06            +5.06
``u_ingress.sample_q[12]``                 +4.07            +5.28
``u_ingress.sample_i[0]``                  +4.15            +5.10
``u_ingress.sample_q[0]``                  +4.26            +5.00
``u_ingress.sample_i[3]``                  +4.35            +5.26
``u_ingress.sample_q[2]``                  +4.41            +4.93
``u_ingress.sample_i[2]``                  +4.44            +5.35
``u_ingress.sample_stream[0]``             +4.84            +6.06
``u_ingress.sample_i[11]``                 +4.87            +5.84
``u_report_queue.read_pointer[0]``         +5.51            +6.97
(from ``rpt_ready``)
``u_ingress.sample_i[5]``                  +5.88            +6.10
``u_report_queue.buffer_count[2]``         +6.44            not in its 20
(from ``rpt_ready``)
``u_config_sync.armed[194]``               +8.13            +6.92
(from ``u_ring_node.ring_set[194]``)
``u_config_sync.armed[189]``               +8.43, not in    +6.93
(from ``u_ring_node.ring_set[189]``)       its 20
=========================================  ===============  ==============

All 20 of each list meet hold. The worst 19 of the stand-alone list and 18
of the sign-off list are input paths from the tester ports, where the block's own hold buffers hold the 0 ps budget with a few
ps to spare. The two views order them alike and differ by 1 to 1.5 ps, the
difference between the two extractions. No delay was added to the layout.

Not changed: the frozen flow's own stages also read their SDC before they
extract, so its shift hold repair (``flow/shift_eco.tcl``) counted the
inputs from the register picked then. The sign-off command is unaffected,
and the flow stays frozen.
