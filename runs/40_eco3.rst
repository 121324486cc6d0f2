Run 40: release 1.5, the reset synchronizers in metal
=====================================================

Release 1.4 could arm a torn configuration at a ring reset and put a torn
byte on ``ring_out``. Each reset synchronizer cleared its two flip-flops
straight from the pin, so the domain's reset rose at a moment unrelated to
the clock, while every other register takes it as a synchronous reset in
its data logic. At the first edge after the pin fell each register took its
reset or its next value on its own. Inside a domain the next edge repairs
that, but the ring node's hold register and acknowledge cross to the core,
and ``ring_out_*`` leave the block, in that cycle. Zero-delay RTL simulation
applies the reset to every register at one edge, so no bench run could show
it.

The fix makes the first stage sample the pin (``eco/eco3_rtl.patch``), so
that the assertion is taken at a clock edge like the release and reaches
every register on timed paths. It is made on the routed layout of release
1.4 (``build/eco2/flow/final.odb``, DEF ``aa95e88a``) by the stages of
``mk/eco3.mk``, which are those of release 1.4's change with the table
``eco/eco3_pins.tsv``.

Layout
------

The four flip-flops are ``DFFASRHQNx1`` with active-low clear and set. No
cell is needed: each clear moves to the tie-high net that fed its first
stage's data pin, and that data pin moves to the reset pin's buffered net
(the net that fed the clears, after the input's hold and slew buffers).

======================================  =======  ===========  ===========
Pin                                     Moved    From net     To net
======================================  =======  ===========  ===========
``u_core_reset_sync.stages[0]``         D        ``net6052``  ``net1082``
``u_core_reset_sync.stages[0]``         RESETN   ``net1082``  ``net6052``
``u_core_reset_sync.stages[1]``         RESETN   ``net1082``  ``net6052``
``u_ring_reset_sync.stages[0]``         D        ``net6053``  ``net6088``
``u_ring_reset_sync.stages[0]``         RESETN   ``net6088``  ``net6053``
``u_ring_reset_sync.stages[1]``         RESETN   ``net6088``  ``net6053``
======================================  =======  ===========  ===========

The second stage's data pin keeps its inverter from the first stage's
``QN``, and the gate that forms the domain's reset from the second stage
and, in test mode, from the pin keeps its inputs. ``scripts/eco2_wires.py
--prefix eco3_ masks`` against release 1.4:

::

   nets whose wiring changed: 4
     net1082
     net6052
     net6053
     net6088
   shapes added or removed by layer: M1 8, V1 8, M2 51, V2 25, M3 36
   mask list: M1 V1 M2 V2 M3
   untouched layers: V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

The cut took each tie net's whole wire to the old data pin (7 elements) and
only the two M2 vias on the clear pins of each reset net, whose branches
come down from M4. Those branches stay, so that M4 and above do not change,
and the router's check on the whole layout reports 29 dead ends where
release 1.4 had 10: 12 on ``net1082`` and 7 on ``net6088`` at the ends of
the old branches, M3 and M4 stubs of a few um. It reports no open, short or
rule marker, and the sign-off command's ``routing`` does not count dead
ends. The routing of the four tap nets in the scratch copy left 4 markers
there (a short and a minimum-area marker at each reset net's anchor pin,
where the tap net meets the held old net); the spliced layout joins them
into one net. The final DEF is ``5784beec...``.

The flow's timing summary of the result is that of release 1.4 (setup
+20.1 ps at SS, hold +13.3 ps at FF). The path from each reset pin now ends
at the first stage's data pin and falls under the same maximum delay as
before; the asynchronous group of release 1.4 (the pin to the clears) is
gone.

Tests
-----

On the bench of release 1.4 the patched RTL failed only where the bench
held the old reset edges: ``reset_core`` required ``ring_out_frame`` 0 at the
first ring edge of a reset (2 errors) and ``end_mask_reset`` required
``rpt_valid`` 0 as soon as ``core_rst_n`` fell (2 errors). The bench of
release 1.5 (``eco/eco3_tests.patch``, see :doc:`../doc/verification`,
*Reset edges*) checks the new edges, and all 12 runs passed (101.7 s in all
on a loaded machine). Its new checks fail on release 1.4's synchronizer
(``ring frame of 3 bytes back for 7 sent``, ``0 reports handed over at the
first edges``) and on a synchronizer with a third stage (``rpt_valid 1 after
the second edge``).

The four-state reset test failed at first on release 1.5: from an unknown
start the reset is unknown for two edges, so ``rpt_valid`` and
``ring_out_frame`` were unknown at the first edge, and six RTL assertions
with ``disable iff (reset)`` fired on the unknown reset. The assertions now
hold off while the reset is not known to be 0, and the test checks the
outputs from the second core edge and the third ring edge of the reset. It
passes, and still catches its deliberate bug (``rpt_valid`` without its
reset) on release 1.5.

``make test-reset-skew`` on release 1.5:

::

   5209.511 ns: ring_rst_n dropped 1.0 ns before the ring edge
   5211.011 ns: the acknowledge rose at that edge
   5647.532 ns: the strobe took set B whole
   reset skew: case 2 done, 0 errors, 55 frames whole, 1 cut, 390 bytes checked
   RESET SKEW PASS

``make test-reset-skew-fails`` on release 1.4:

::

   ERROR 5647.532 ns: configuration: the strobe took a torn set: nco_word0..3=B
     start_offset=B antenna_mask=B root_count=B cyclic_shift=B threshold=none(0d60)
     scale=reset root0..15=reset
   ERROR 5705.511 ns: ring output: byte 3 of the frame is 00, expected f1
   reset skew: caught on build/eco2/source, both cases

Sign-off
--------

The first ``signoff run signoff/prach_dense_eco3.toml --record -j 14`` ran on the
layout above (commit 37784db, with the CI changes of c8ccc0d not yet
committed), alone on the machine, in 40 min 31 s with at most 13.8 GB in
its own process. 28 checks passed; ``drc`` failed on M4.S.2 alone, with the
180 markers of release 1.4, before its ``tool:`` row was listed:

::

   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       20 of 20 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 180 of 'Min. horizontal spacing between M4 : 40nm' ...
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   figures: ... setup_slack_ns=0.027007 hold_slack_ns=0.005101 ...

===========================  ======================  ======================
Figure                       Release 1.4 (run 39)    Release 1.5
===========================  ======================  ======================
setup, func SS/TT/FF (ps)    +27.0/+151.6/+210.3     +27.0/+151.7/+210.3
hold, func SS/TT/FF (ps)     +38.7/+23.3/+12.6       +38.7/+23.3/+12.6
setup, shift SS/TT/FF (ps)   +3396.0/+3590.9/        +3396.3/+3591.2/
                             +3702.2                 +3702.5
hold, shift SS/TT/FF (ps)    +38.7/+23.3/+5.1        +38.7/+23.3/+5.1
synthesized cells            86,177                  86,331
wire length (um)             804,869                 804,878
timed endpoints              73,194                  73,190
power, workload at TT (mW)   89.9                    89.9
IR drop VDD / VSS            2.09% / 1.65%           2.09% / 1.65%
coverage, lines / branches   99.7% / 98.4%           99.7% / 98.4%
mutants, all / control       30 of 30, 18 of 20      30 of 30, 18 of 20
===========================  ======================  ======================

The worst output setup in function mode is now the second stage's ``QN``
to ``rpt_valid`` (+111.6 ps at SS), the path that release 1.5 adds to
``rpt_valid``'s budget. ``frozen`` kept the outline, pins, pin order, ports,
placement, base layers, clock tree and every layer from V3 up, and the
goals were met with 0 cells added, removed, resized or moved and 4 nets
rerouted (at most 4). ``equiv`` proved every register's next state, clock
and reset against the resynthesized RTL, and ``rtl`` against the RTL but
the 50 points of the FIR multiplier that rest on random runs, as before.
The crossing check found the reset pins reaching only their synchronizers
and took the new reasons.

Own checks and hand-off
-----------------------

``make own-checks-eco3`` passed with this run's parasitics and DRC:
insertion delay 337.1 ps (367.1 ps late), skew 39.5 and 22.4 ps, SRAM
offsets 75.2 to 88.6 ps at SS and 54.0 to 65.3 ps at FF, hold buffers
5.40%, SLVT 4.03%, utilization 64.01%, the profile and CIC loops at +62.5
and +70.3 ps, the scan shift through all 16 chains, the used spares of
release 1.4 against their table, and the macro pins (180 markers, 99 of 99
pins marked). The four-state reset test passed on the patched copy.

The seven hand mutants of release 1.4's mask were run through the two runs
of the mask on the bench of release 1.5 (``make test-eco2-mutants
ECO2_SOURCE=build/eco3/source ECO2_MUTANT_DIR=build/eco3_mutants
ECO2_MUTANT_JOBS=4``): 7 caught, each by both runs, with the unchanged copy
passing first.

``make eco3-handoff`` wrote and checked the views of release 1.5: every
stand-alone constraint file read back within 0.165 ps, and the models read
every interface within 1.84 ps of flat timing (scan input hold in shift at
SS, as in release 1.4). The function models now carry a setup arc from
each reset pin to its clock. With the views of release 1.4 written by
``make eco2-handoff``, ``make eco3-abstract-check`` found the 161 pins and
the obstructions of the two abstracts equal, in the same order.

Record run
----------

In a clean clone of commit 571ccf9 with ``build`` on a cache folder of its
own, ``make dense-layout dense-gds``, ``eco2-layout eco2-gds``,
``eco3-layout eco3-gds``, ``gds final`` and ``eco-layout eco-gds`` at
``FLOW_THREADS=8`` rebuilt all five layouts in 18 min 40 s. The final DEFs
came out byte for byte as before: ``prach`` a71077ec..., ``prach_eco1``
132ae5b7..., ``prach_dense`` ef52f201..., ``prach_dense_eco2`` aa95e88a...
and ``prach_dense_eco3`` 5784beec..., so the constraint comments of this
release changed no earlier layout.

``signoff run signoff/prach_dense_eco3.toml --record -j 14`` then ran in
that clone, alone on the machine, in 49 min 19 s (at most 13.9 GB in its
own process) and gave SIGNOFF OPEN: 28 passed, ``drc`` open on the M4.S.2
``tool:`` row alone.

::

   OPEN  drc          3 of 4 items passed, 2426 s
         fail rule/M4.S.2: 180 of 'Min. horizontal spacing between M4 : 40nm' ...
         [open: tool: the ECO of release 1.5 keeps every shape on V3 and above ...]
   PASS  gatesim      24 of 24 items passed
   SIGNOFF OPEN prach_dense_eco3 (not signed off): 28 passed; open: drc; not
   applicable: antenna, rebuilt, levels, faults, record

Its 17 recorded figures equal those of the first run to the last digit, so
``runs/signoff.csv`` (commit b25f444) did not change. On the routed netlist
the longest gate-level run was ``end_mask_reset`` at 653 s (``make
gatesim-times``, 0 runs over 900 s).

Release run
-----------

``signoff run signoff/prach_dense_eco3.toml --release -j 11 --out
build/signoff/release_eco3`` ran in the same clone after the record run,
with the project's equivalence trials below beside it on 4 cores, in 52 min
21 s. It gave SIGNOFF FAIL on the M4.S.2 ``tool:`` row alone, which a
release run may not leave open: 29 passed, the record check among them with
19 of 19 figures within 2%, and every gate-level run gave its verdict
within 900 s.

::

   FAIL  drc          3 of 4 items passed, 2585 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL prach_dense_eco3 (not signed off): 29 passed; failed: drc;
   not applicable: antenna, rebuilt, levels, faults

CI
--

``.ci/run`` on a clean clone of commit 571ccf9 with an empty home folder,
alone on the machine, gave 25 passed, 0 failed in 25 min 43 s. CI now runs
the function checks and the early check of release 1.5 in place of release
1.4's, and the reset skew test with its failure on release 1.4.

Ring bytes at the first edges
-----------------------------

The first description of release 1.5 said in *Resets* that the ring bytes
of the first two edges of a ring reset are lost, and also that the domain
works as if the pin were high at those edges. The node's input register
and its output register take their reset from the synchronizer at the
third edge, so a byte that arrives at the first edge is forwarded at the
second, and only the byte of the second edge is lost. A short simulation of
the patched ring node and its synchronizer, with a 12-byte frame for
another node (hop count 7) and ``ring_rst_n`` low for 4 cycles from the
cycle that carries byte ``30``, showed it (scratch testbench, not kept):

::

   first edge that sees the pin low:   out frame=1 data=20
   second edge:                        out frame=1 data=30
   third edge and after:               out frame=0 data=00

With the fall one cycle later the output was ``30``, ``40`` and then 0.
:doc:`../doc/interface` (*Resets*) now says this, and the paragraph on the
edges at which inputs are not taken counts from the third edge that sees
each pin low. No layout or sign-off figure changes. The bench accepts a cut
frame one byte shorter, so the scratch run was made a test of its own
(``tests/ring_reset_cut_tb.sv``, in CI): with the pin dropped in the cycle
of each of bytes 1 to 10, release 1.5 forwards exactly the bytes up to that
one and then the next frame whole (``ring cut: 10 cuts, 185 bytes checked, 0
errors``), and release 1.4 forwards two bytes fewer each time (``pin low at
byte 1: 0 bytes forwarded, expected 2``, 10 errors).

DRC draws
---------

The ``tool:`` row of M4.S.2 was tried again after the release, with the
command's version 1.6d, in its default draw (``signoff run
signoff/prach_dense_eco3.toml --only drc``, 706 s), and the draws of seeds 2
and 3 were run for the first time on a layout of the ECO levels, as ``make
drc-seeds-eco3`` does. Every draw is open on M4.S.2 alone, with release
1.3's counts, and both own checks pass on each:

=======  ========  ====================================  ======================
Draw     Markers   ``check_macro_pins.py``               Pins seen whole, marked
=======  ========  ====================================  ======================
default  180       pass, every marker at such a pin      99 of 99
seed 2   76        pass                                  42 of 42
seed 3   86        pass                                  49 of 49
=======  ========  ====================================  ======================

::

   OPEN  drc          3 of 4 items passed, 1114 s
           fail rule/M4.S.2: 76 of 'Min. horizontal spacing between M4 : 40nm' ...
   macro_pin_windows: PASS, every connected pin that a window held whole carries a M4.S.2 marker

The pending row of the level gives the three draws. The default draw was
tried once more later, on the layout rebuilt byte for byte (DEF
``5784beec...``) on a machine just started, with the same version at 8
cores (``--out build/signoff/drc_eco3_retry17``, 493 s): again 180
markers, all of M4.S.2, and the row stays open.

Own equivalence run
-------------------

The project's own equivalence run of the final netlist against the patched
RTL first gave no proof. A first run was stopped after 15 minutes of
search, before the RTL's assertions changed, to leave the machine to the
sign-off. The second ended with no answer (exit 2, which the target fails)
after 2,395 s, its search budget used up, with 378 registers without a
partner and 15 suspect points at the data of ``u_ring_node.ring_set`` and
the report queue. A trial with the reset held for 8 ticks instead of 4 ended
inconclusive too (957 s of a 1,200 s budget). With the same job, release
1.4's netlist was proved equal to its RTL in about a minute (``make
equiv-eco2``).

After the release, three more direct runs gave no answer either: the reset
held for 6 ticks (1,400 s), the same in the checker's mode that compares
both designs after the reset (1,026 s), and the same on a copy of the
netlist whose four synchronizer flip-flops were made plain flip-flops
(stopped after 3 minutes). Six ticks give release 1.5 the same reset as the 4 ticks of the
earlier runs, because its synchronizers take the pins at the first two: with
6 ticks the job's reset sets 5,841 registers of release 1.5's RTL, and
5,270 with 4, against 5,839 of release 1.4's RTL with 4. The same job then
proved, with the reset held for 6 ticks:

=========================================  ===========================  ==========
Candidate                                  Golden                       Time
=========================================  ===========================  ==========
synthesized netlist of release 1.5's RTL   release 1.5's RTL            about 45 s
routed netlist of release 1.5              that synthesized netlist     about 10 s
=========================================  ===========================  ==========

Each step claims that every behaviour of its candidate from the reset is one
of its golden's, so together they claim it of the routed netlist against the
RTL. ``make equiv-eco3`` now runs the two steps, and passes (exit 0 in
both). ``make equiv-eco3-fails`` runs the second step on a copy whose ring
synchronizer's first stage samples the tie-high net again, as in release
1.4, and requires exit 1, a difference found, which it gives.
Why the direct run finds no relation is not traced. The sign-off command's
``equiv`` check proved every one of the 17,477 registers' next state, clock
and reset against the resynthesized RTL in all three sign-off runs.

What was not run
----------------

* ``make signoff`` with all five levels was not run as one whole. The four
  earlier levels were not signed off again: their layouts rebuilt byte for
  byte, and only their constraint comments and crossing reasons changed.
* The DRC draws of seeds 2 and 3 were not run on release 1.4's layout.
