Occasion-end mask of release 1.4 in the testbench
=================================================

Release 1.4 puts the ``ANTENNA_MASK`` that an occasion was processed with
into bits 51:48 of its occasion-end report (``eco/eco2_rtl.patch``). This
run adds the model switch, the case and the testbench for it, shows the new
run failing on release 1.3 and passing on release 1.4, and checks the new
logic with deliberate bugs. Everything was run on the working tree on top of
commit 22814c4.

What was added
--------------

* ``model/prach_model.py`` takes ``--end-mask`` (argument ``end_mask``) and
  then writes the mask into the end report. Without it the end report has 0
  there, so ``make test-model`` still matches every earlier case byte for
  byte, and it checks the new field on its own occasions.
* ``python3 model/generate_cases.py end_mask`` writes ``tests/cases/end_mask``
  with the switch: masks 0x1, 0x3, 0xF, 0x0 and 0x4, the last with
  ``ROOT_COUNT`` 0. No other case folder changed.
* ``eco/eco2_tests.patch`` on release 1.1's copy: every expected end report
  carries the mask that the testbench wrote for its occasion, and the run
  ``+test=end_mask +seed=13`` sets the commit, strobe and ``rpt_ready``
  timing so that each end report leaves after a later set was armed (the
  verification document, *Occasion-end mask*). To stay at twelve runs, the
  ``sidelobe`` and ``masked_antenna`` cases share one run at this level.

Release 1.3 against release 1.4
-------------------------------

``make test-eco2-old-fails`` applies the tests patch to release 1.1's copy
without the RTL change and builds the bench in Verilator as the sign-off
command does. The run fails on the four end reports with a nonzero mask, and
the end report of the mask 0 occasion passes:

.. code-block:: text

   ERROR [218887] report 8000000100000000, expected 8001000100000000 (flags aside)
   ERROR [622712] report 8010000100000000, expected 8013000100000000 (flags aside)
   ERROR [1462965] report 8020000100000000, expected 802f000100000000 (flags aside)
   ERROR [1661121] report 8040000000000000, expected 8044000000000000 (flags aside)
   BENCH FAIL (4 errors)

On release 1.4 (``build/eco2/source``) the same run passes, and its own
timing checks hold with margin:

.. code-block:: text

   [609706] end report of occasion 0 at cycle 218888, the strobe of occasion 1 at cycle 209579
   [609706] end report of occasion 0 at cycle 218888, the commit of set 1 at cycle 209335
   [1661122] end report of occasion 2 at cycle 1462966, the strobe of occasion 4 at cycle 1460965
   [1661122] end report of occasion 3 at cycle 1462968, the strobe of occasion 4 at cycle 1460965
   BENCH PASS

Run by hand in the four-state simulator on the same two trees, the run gives
the same four errors on release 1.3 and passes on release 1.4 (6 s, build
included).

``signoff run signoff/prach_dense_eco2.toml --only lock,design,bench -j 6
--out build/signoff/h_bench`` passed lock, design and all twelve runs of the
release 1.4 list. The command gave the runs 67 s in all, against the 40 s
that it advises, and ``end_mask`` took 13 s of it:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 47 s
           note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow

Over the five bench checks of this run the twelve runs took 62 to 83 s in
all. One of these checks failed the lock, because the table of cases in
``tests/cases/README.rst``, which the lock holds, had been edited to list
``end_mask``. The edit was taken back, and the case is described in the
verification document instead.

Mutants
-------

``signoff run signoff/prach_dense_eco2.toml --only bench,coverage,mutants -j
6 --out build/signoff/h_mut`` passed bench, coverage and mutants:

==========================  ============  ==========
Figure                      Measured      Bar
==========================  ============  ==========
Lines                       99.7%         90%
Branches                    98.4%         90%
Mutants, all modules        30 of 30      26 of 30
Mutants, control logic      18 of 20      14 of 20
==========================  ============  ==========

The two survivors are the known ones, 92 (the root unit's ``SCALE``
condition) and 96 (bit 4 of the FIR queue's fill count), which the
verification document explains. No drawn mutant lies in the new logic: none
in the sequencer's ``det_antenna_mask``, the detector's end report, or the
ports in ``prach.sv`` and ``prach_processor.sv``.

Seven deliberate bugs of that logic stand in ``tests/faults/eco2_*.patch``.
``make test-eco2-mutants`` runs the unchanged copy, which passes, and then
each bug on a fresh copy of ``build/eco2/source`` through ``end_mask``:

==============================  ============================  =====================================
Bug                             Result                        First error
==============================  ============================  =====================================
Mask bits reversed              caught, 3 errors              occasion 0, mask 0x8 for 0x1
Bit 3 stuck at 0                caught, 1 error               occasion 2, mask 0x7 for 0xF
Mask of the other buffer        caught, 5 errors              occasion 0, mask 0x3 for 0x1
Armed mask                      caught, 5 errors              occasion 0, mask 0x3 for 0x1
Mask ORed into detections       caught, 3 errors              occasion 0's detection, slot 1 for 0
Mask port three bits wide       caught, 1 error               occasion 2, mask 0x7 for 0xF
Mask input on the root slot     caught, 5 errors              occasion 0, mask 0x2 for 0x1
==============================  ============================  =====================================

A comment-only change of the sequencer, run by hand as an eighth bug with
``ECO2_MUTANTS`` set to it, survived, and the target printed ``SURVIVED`` and
failed, as it must.

Zero-work occasions and a core reset
------------------------------------

The run was then extended with zero-work occasions and a reset. The case
gains three occasions with ``ROOT_COUNT`` 0 (masks 0x5, 0xF and 0x8), and the
occasions after the reset are the case ``end_mask/after_reset`` (0x9 with two
roots, then 0x0), because a case holds at most eight. The occasion with mask
0xF is followed by the one with 0x8, and the one with 0x5 by an empty
occasion, each strobed at the first cycle that the block takes after the
zero-work capture, with a strobe in the cycle before. The end report of a
replayed mask 0x4 occasion then waits with ``rpt_ready`` low while the set
with mask 0x9 is committed, and the core is reset. These two cycles were
found first with single strobes in a scratch copy of the testbench, one run
per cycle:

==========================  ====================  ==================  ====================
Zero-work mask              Last strobe ignored   First strobe taken  Its end report leaves
==========================  ====================  ==================  ====================
0x5 (antennas 0 and 2)      142                   143                 149
0xF                         254                   255                 261
==========================  ====================  ==================  ====================

Cycles count from the last needed sample. On release 1.4 the extended run
passes in 44 s in Verilator (3,710,497 cycles):

.. code-block:: text

   [2670217] end report of occasion 5 at cycle 2470160, the strobe of occasion 6 at cycle 2470154
   [3071502] end report of occasion 7 at cycle 3071495, the strobe of occasion 8 at cycle 3071489
   [3288991] end report 8094000000000000 waits with rpt_ready low
   [3707886] report 8009000100000000
   [3707892] report 8010000000000000
   BENCH PASS

``make test-eco2-old-fails`` fails the run on release 1.3 with 9 errors, the
four above and these:

.. code-block:: text

   ERROR [2470159] report 9050000000000000, expected 805f000000000000 (flags aside)
   ERROR [2670309] report 8060000000000000, expected 8068000000000000 (flags aside)
   ERROR [3071494] report 9070000000000000, expected 8075000000000000 (flags aside)
   ERROR [3288991] no end report with mask 4 waits: rpt_valid 1, rpt_data 8090000000000000
   ERROR [3707886] report 8000000100000000, expected 8009000100000000 (flags aside)
   BENCH FAIL (9 errors)

``signoff run signoff/prach_dense_eco2.toml --only lock,design,bench -j 6
--out build/signoff/h2_bench`` passed lock, design and all twelve runs. The
runs took 93 s in all, and ``end_mask`` 28 s of it (13 s before):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 63 s
           note: the runs took 93 s in all; over 40 s makes gatesim and mutants slow

``make test-eco2-mutants`` catches all seven bugs again, each also in the new
occasions:

==============================  ===========  ===========  ====================================
Bug                             Before       After        Errors from occasion number 5 on
==============================  ===========  ===========  ====================================
Mask bits reversed              3 errors     6 errors     3
Bit 3 stuck at 0                1 error      4 errors     3
Mask of the other buffer        5 errors     12 errors    7
Armed mask                      5 errors     9 errors     4
Mask ORed into detections       3 errors     4 errors     1
Mask port three bits wide       1 error      4 errors     3
Mask input on the root slot     5 errors     12 errors    7
==============================  ===========  ===========  ====================================

A copy with the strobe of the empty occasion planned 140 cycles after the
last needed sample failed (missing end report, counters), and one with 160
failed its timing check. A copy with 144 passed, because its guard strobe at
143 is then the one taken, so the run fixes the strobe to one of two cycles,
not to one. ``make test-model`` passes, and ``git diff --stat tests/cases``
lists only ``tests/cases/end_mask``.

Not run or weak
---------------

* The two strobe cycles after a zero-work capture were measured on release
  1.4 at the ports, and the specification bounds them only by 320 cycles.
  A design whose capture ends a cycle earlier still passes, with the guard
  strobe taken.
* The extended run was not run in the four-state simulator.
* The end reports of the earlier cases are checked against the mask that the
  testbench wrote, not against the model, whose expected files hold 0 there.
* The reset is made with one end report in the queue. None is made with
  detection reports queued or while the other buffer waits for the engine.
* The deliberate bugs were run in Verilator alone, and ``make
  test-eco2-mutants`` is not part of ``make ci``, because it builds the bench
  eight times (9 minutes with two jobs, beside a sign-off run).
* The gate-level runs, the layout and the equivalence check of release 1.4
  were not run here.
