Release 1.1.1
=============

Release 1.1.1 is commit 84b1ace: the ECO of release 1.1 with the scan
enable repair of run 26, the frozen table with placement and clock tree, the
view scripts of run 27 and the boundary tests of run 28. Its record is commit
33a997f, which changes ``runs/signoff.csv`` alone.

What was run
------------

* ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` in a clean clone of
  84b1ace, with ``build`` linked to an empty folder: both layouts rebuilt,
  then both levels signed off side by side at four cores each, then the own
  checks of both layouts. ``prach`` SIGNOFF OPEN in 99 minutes of sign-off,
  ``prach_eco1`` SIGNOFF OPEN in 114, and every own check passed (the target
  exited 0 after 128 minutes).
* The record: both levels' 17 rows are in ``runs/signoff.csv``, and each
  equals the figure of the same name in that level's ``report.json`` of this
  run. The command holds an exclusive lock on the file while it reads and
  rewrites it, so two writers side by side keep each other's rows. The rows
  of ``prach`` came out the same as before, and four rows of ``prach_eco1``
  changed (cell area, hold and setup slack, wire length).
* ``signoff run signoff/prach_eco1.toml --release -j 8`` in a second clean
  clone, of 33a997f, after ``make gds final eco-layout eco-gds
  FLOW_THREADS=14``, which built the same ECO DEF byte for byte: SIGNOFF
  FAIL in 51 minutes (29 passed, ``record`` among them with 19 of 19 figures
  within 2% of the record; failed: drc, on the M4.S.2 ``tool:`` row alone,
  which a release run may not leave open).
* ``make handoff view-check FLOW_THREADS=2`` on the ECO layout in the first
  clone: pass in 135 s, every model within 0.74 ps of flat timing
  (``view_compare: PASS``). The views are the same, file for file, as those
  of run 27, but for the GDS, whose library and structure records carry the
  time they were written; its other records are the same. The same targets with ``HANDOFF_LAYOUT=build/flow`` wrote views
  of the release 1.0 layout with the new scripts, for the comparison of port
  timing in the integration notes. They are not a hand-off.
* ``make drc-seeds-eco DRC_CORES=4`` in the working tree at commit 4fb4032,
  on an ECO DEF that is byte for byte the one of the first clone: draws 2
  and 3 of the deck on the ECO layout.

The ECO's DEF in the first clone is the same, byte for byte, as the one
built in the working tree for run 26, and the release 1.0 DEF is the same
as those of runs 19 and 25.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN prach (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 378 s
           note: placement: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 71 changes
   PASS  electrical   13 of 13 items passed, 1740 s
   OPEN  drc          3 of 4 items passed, 6391 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (84.88, 131.53) in prach, ...
   SIGNOFF OPEN prach_eco1 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

The release run of the ECO level:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   FAIL  drc          3 of 4 items passed, 2909 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (84.88, 131.53) in prach, ... [open: tool: ...
   SIGNOFF FAIL prach_eco1 (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

Figures of the ECO layout
-------------------------

=========================================  ===============================  ===============================
Figure                                     Run 25, release 1.1              This run, release 1.1.1
=========================================  ===============================  ===============================
Verdict                                    SIGNOFF FAIL (electrical)        SIGNOFF OPEN (drc tool row)
Slew, worst at SS                          445.7 ps at 39 new SE pins       277.7 ps (a release 1.0 net);
                                                                            252.1 ps at the detector's SE
                                                                            pins
Setup, func, SS / TT / FF                  +23.0 / +153.6 / +205.9 ps       +23.0 / +153.6 / +206.0 ps
Hold, func, SS / TT / FF                   +38.7 / +22.9 / +14.1 ps         +38.7 / +22.9 / +14.1 ps
Setup, shift, SS / TT / FF                 +5639.8 / +6057.1 / +6288.8 ps   +3410.4 / +3595.1 / +3696.8 ps
Hold, shift, SS / TT / FF                  +24.1 / +12.0 / +3.8 ps          +24.1 / +12.2 / +3.8 ps
Insertion delay, skew SS / FF              342.6 ps; 30.9 / 24.4 ps         342.6 ps; 30.9 / 24.4 ps
SRAM offsets, SS / FF                      75.3 to 85.0 / 60.3 to 62.3 ps   75.3 to 85.0 / 60.3 to 62.3 ps
Loops at SS, profile / CIC                 +50.5 / +35.6 ps                 +50.5 / +35.6 ps
Hold buffers, SLVT                         5.99%, 3.98%                     5.99%, 3.98%
Static drop, VDD                           1.90%                            1.90% (13.3 mV)
Power on the workload, TT                  89.5 mW                          89.5 mW
Cells synthesized, placed                  86,285, 107,430                  86,285, 107,431
Frozen: added, removed, resized, moved     560, 1, 0, 0; 908 nets           561, 1, 0, 0; 911 nets
Coverage, lines and branches               99.6%, 98.0%                     99.7%, 98.4%
Mutants, all and control                   30 of 30, 18 of 20               30 of 30, 18 of 20
DRC M4.S.2 markers, default draw           102; 85 of 85 pins marked        102; 85 of 85 pins marked
Equivalence (equiv, rtl)                   pass                             pass
Models against flat port timing            within 0.74 ps                   within 0.74 ps
=========================================  ===============================  ===============================

The ``prach`` level's figures are those of run 19 to the last digit, the
shift setup slack included (+3410.8 / +3595.4 / +3697.1 ps). Run 25 had read
+5639.8 ps of shift setup at SS at both levels on the same layouts; that
difference was not traced, and shift setup has over 3 ns to spare in either.

DRC draws of the ECO layout
---------------------------

====================  ===========  ==================================
Draw                  Markers      Connected pins seen whole, marked
====================  ===========  ==================================
Default (this run)    102          85 of 85
``--seed 2``          134          138 of 138
``--seed 3``          16           27 of 27
====================  ===========  ==================================

They are the counts of release 1.0 under the same three draws (runs 18 and
19), and every marker of each draw lies in a macro pin gap
(``scripts/macro_pin_windows.py``). The ``prach_eco1`` row of
``signoff/pending`` now rests on the same three draws as the ``prach`` row.

Not run or not checked
----------------------

* The own checks' bad-input cases ran at the 1.0 level only; the ECO level
  runs the same scripts on its own layout.
* The hand-applied mutants of run 28 were not run in the sign-off command's
  mutant check. Its draw at the ECO level took five mutants in the detector,
  all in lines of release 1.0, and none in the boundary rule's new lines.
