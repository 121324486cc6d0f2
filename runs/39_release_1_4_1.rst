Run 39: release 1.4.1 records
=============================

Release 1.4.1 changes the testbench of release 1.4 alone (run 38): the run
of the end report's mask is split in two, so that every gate-level run
gives its verdict. This run gives the whole sign-off of the four levels in
one uninterrupted ``make signoff``, the release run of the level
``prach_dense_eco2``, and CI timed alone.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a clean clone
of commit e450e13, with ``build`` on a cache folder of its own and nothing
else on the machine, from 09:43 to 12:46, 3 h 3 min, uninterrupted. Its
processes held at most 31.1 GB together (summed every 10 s), the largest
15.1 GB, within the machine's 47 GB. ``make`` ended with status 0.

=========================  ==========================================  =======
Phase                      Result                                      Minutes
=========================  ==========================================  =======
rebuild of four layouts    the final DEFs below                        15
``prach_dense``            SIGNOFF OPEN, 27 passed, drc open           35
``prach_dense_eco2``       SIGNOFF OPEN, 28 passed, drc open           51
``prach``                  SIGNOFF OPEN, 27 passed, drc open           37
``prach_eco1``             SIGNOFF OPEN, 28 passed, drc open           40
own checks                 pass at all four levels                     5
=========================  ==========================================  =======

The rebuild gave the final DEFs of the earlier releases byte for byte:
``prach`` a71077ec..., ``prach_eco1`` 132ae5b7..., ``prach_dense`` of
release 1.3 ef52f201..., and ``prach_dense_eco2`` aa95e88a..., the layout of
release 1.4. After the release run, ``make dense-gds DENSE_SPARES=
DENSE=build/dense_1_2 FLOW_THREADS=8`` in the same clone rebuilt release 1.2
with the spares off to b20cea2d... in 4 min 31 s.

The new level's gate-level check passed every item, from all four starts on
both netlists:

::

   PASS  gatesim      24 of 24 items passed, 3016 s
   OPEN  drc          3 of 4 items passed, 2420 s
           fail rule/M4.S.2: 180 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   SIGNOFF OPEN prach_dense_eco2 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

So the pending row of ``end_mask`` was taken out (commit eb55977, before
this run: the row named the run of release 1.4, which no longer exists, and
run 38 had measured both new runs at under 10 minutes on the routed
netlist). The level reads SIGNOFF OPEN on the M4.S.2 ``tool:`` row alone,
which stays, tried again with the command's version 1.6d: the default draw
gives the same 180 markers as in runs 34 and 37, at the same SRAM pins.

Gate-level times of the whole sign-off (``make gatesim-times``, the slowest
of the four starts; it passed, with no run over 900 s):

====================  ==================================================  =========  ==========  ==========
Level                 Runs on the routed netlist                          Cycles     Synth wall  Final wall
====================  ==================================================  =========  ==========  ==========
``prach_dense_eco2``  ``end_mask_reset,seed=14``                          1,439,504  189 s       693 s
                      ``workload``                                        1,314,137  204 s       654 s
                      ``sidelobe,masked_antenna,root_values,seed=8``      1,305,644  197 s       639 s
                      ``end_mask,seed=13``                                1,249,784  172 s       601 s
``prach_dense``       ``workload``                                        1,314,137  167 s       575 s
``prach``             ``workload``                                        1,314,137  186 s       651 s
``prach_eco1``        ``workload``                                        1,314,137  182 s       653 s
====================  ==================================================  =========  ==========  ==========

Before, in run 37: ``end_mask`` (3,710,496 cycles) 436 s on the synthesized
netlist and no verdict in 20 minutes on the routed one; ``workload`` of
``prach_dense`` 1,146 s with CI beside it. With the sign-off's own 28 jobs
on the machine the routed netlist ran at 1.8 to 2.3 thousand cycles a
second, against 2.55 alone (run 38), and the two new runs took 601 s and
693 s against 490 s and 565 s alone.

The recorded figures of ``prach_dense_eco2`` are the 17 of run 37, to the
last digit, so ``runs/signoff.csv`` did not change; the three other levels
recorded their figures of run 34 again. The bench's runs took 86 s in all in
this run (59 s alone in run 38), against the command's advice of 40 s.

The project's own checks passed at every level (``own-checks``,
``own-checks-eco``, ``own-checks-dense``, ``own-checks-eco2``): clocks,
cells, scan shift through every chain, macro pins, loops, the windows of the
M4.S.2 markers, the four-state reset runs, and at the new level the checks
of the used spares, each with its bad inputs caught.

Release run
-----------

``signoff run signoff/prach_dense_eco2.toml --release -j 14 --out
build/signoff/release_eco2`` ran in the same clone, still clean at e450e13
(``git status`` empty; ``make signoff`` had recorded the same figures, so
``runs/signoff.csv`` was unchanged), from 12:49 to 13:33, 43 min 40 s, with
nothing else on the machine:

::

   PASS  gatesim      24 of 24 items passed, 2604 s
   FAIL  drc          3 of 4 items passed, 1951 s
           fail rule/M4.S.2: 180 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL prach_dense_eco2 (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

A release run admits no open item, so it fails on the M4.S.2 ``tool:`` row
alone. Every other check passed, and the record check found all 19 figures
of the record within 2%. The clone was the record run's, not a second one:
its build folder had been filled by ``make signoff`` from the committed
files of the same commit.

CI
--

``.ci/run`` on a clean clone of commit 53bc496, with an empty ``HOME`` and
nothing else on the machine: 24 passed, 0 failed, in 30 min 12 s (the whole
of ``.ci/run``, package installation included). That was with
``test-eco2-mutants`` and ``test-eco2-old-fails`` in ``make ci``, 12 s over
the 30 minutes that CI is held to, so commit e450e13 took them out again;
they remain make targets, which the README names. Without them, ``.ci/run``
on a clean clone of commit 81429ca (the release run's records), with an
empty ``HOME`` and nothing else on the machine, gave 23 passed, 0 failed in
24 min 59 s.
