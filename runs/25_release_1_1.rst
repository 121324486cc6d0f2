Release 1.1
===========

Release 1.1 is commit 4a265e6: the ECO of runs 21 and 22 on the routed
layout of release 1.0. Everything below ran in one clean clone of that
commit, with ``build`` linked to an empty folder.

What was run
------------

* ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_ECO_FLAGS=--release
  FLOW_THREADS=8``: both layouts rebuilt; ``prach`` SIGNOFF OPEN (27 passed,
  drc open) in 88 minutes of sign-off; ``prach_eco1`` SIGNOFF ERROR, refused
  at once.
* ``signoff run signoff/prach_eco1.toml --record -j 4``, by hand, the ECO
  level of ``make signoff``, 20 minutes later: SIGNOFF FAIL (27 passed,
  electrical failed, drc open) in 94 minutes.
* ``make own-checks`` (release 1.0, with every bad input) and the own checks
  of the ECO level (clocks, cells, scan shift, loops, macro pins and windows,
  four-state reset): all pass.
* ``make handoff view-check FLOW_THREADS=4``: pass in 104 s.
* ``signoff run signoff/prach_eco1.toml --release``: not run.

The ECO level of ``make signoff`` was first given ``--release`` on top of
``--record``, to make one whole run serve as both. The sign-off command
refused it in its first second (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), and the recorded
run was started by hand in the same clone. The release run needs that record
and about 100 minutes more, which the session did not have, so it was not
run. The ECO level failed ``electrical`` besides the open ``drc``: 39 scan
enable pins of the new registers see 445.7 ps of slew against 320 ps at SS,
in both modes. ``flow/eco1_repair.tcl`` repairs slew in the function mode's
constraints, where ``scan_en`` is held at 0 by case analysis, so the scan
enable nets that took the new registers were never repaired; the frozen
flow's routed repair frees ``test_mode`` and ``scan_en`` for that step. The
fix is the next change to the ECO script and needs a new layout and a whole
sign-off. Both slew items stand in ``signoff/pending``. A release run would
fail on them and on the M4.S.2 row.
The ECO's DEF is the same, byte for byte, as the one built in the working
tree at the same commit, and the release 1.0 layout is the same as run 19's.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN prach (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 1281 s
   fail slew/func/SS: 39 pins over; worst u_detector.edge_first[6]$_SDFFE_PP0P_/SE 0.4457 ns (at most 0.32), u_detector.edge_first[54]$_SDFFE_PP0P_/SE 0.
   OPEN  drc          3 of 4 items passed, 5346 s
   SIGNOFF FAIL prach_eco1 (not signed off): 27 passed; failed: electrical; open: drc; not applicable: antenna, rebuilt, levels, faults, record

Figures
-------

=========================================  ===================================  ==============================
Figure                                     Release 1.1, ECO (run 25)            Release 1.0 (run 19)
=========================================  ===================================  ==============================
Setup, func, SS / TT / FF                  +23.0 / +153.6 / +205.9 ps           +24.0 / +153.3 / +205.3 ps
Hold, func, SS / TT / FF                   +38.7 / +22.9 / +14.1 ps             +38.7 / +22.9 / +13.9 ps
Hold, shift, SS / TT / FF                  +24.1 / +12.0 / +3.8 ps              +24.7 / +16.7 / +3.9 ps
Skew, SS / FF                              30.9 / 24.4 ps                       31.3 / 24.3 ps
SRAM offsets, SS / FF                      75.3 to 85.0 / 60.3 to 62.3 ps       75.0 to 84.8 / 60.1 to 62.2 ps
Loops at SS, profile / CIC                 +50.5 / +35.6 ps                     +49.3 / +35.6 ps
Static drop                                1.90% / 1.52%                        1.88% / 1.52%
Slew at the new registers' SE pins, SS     445.7 ps (limit 320), fails          met
Cells synthesized, placed                  86,285, 107,430                      85,765, 106,871
ECO: added, removed, resized, moved; nets  560, 1, 0, 0; 908 nets               (base)
Coverage; mutants all, control             99.6%, 98.0%; 30/30, 18/20           99.6%, 98.0%; 30/30, 18/20
DRC M4.S.2 markers (open, tool row)        102; 85 of 85 pins marked            102; 85 of 85
Equivalence (equiv, rtl)                   pass                                 pass
=========================================  ===================================  ==============================

Before the fourth build, the third build's sign-off had failed ``equiv`` on
two new registers (run 22); in this run ``equiv`` and ``rtl`` pass at the
ECO level.

Not run or not checked
----------------------

* ``signoff run signoff/prach_eco1.toml --release`` (see above).
* ``make drc-seeds`` on the ECO layout: the M4.S.2 count there rests on the
  default draw alone.
* The own checks' bad-input cases (``checks-fail``) ran at the 1.0 level only;
  the ECO level runs the same scripts on its own layout.
