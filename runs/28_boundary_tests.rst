Tests of the boundary rule's bounds
===================================

Two weaknesses of the release 1.1 tests were listed in
``doc/verification.rst``. Since the boundary rule removes the sidelobe that
the ``sidelobe`` case used at one and two bins, no run showed that bound on
its own. No run had ``N_cs`` from 1 to 12, so the rule's start at 5 was shown
by no run. The sign-off command's mutant draw had also landed no mutant in
the rule's new logic.

New cases
---------

``model/generate_cases.py`` writes two new cases with the model's expected
reports (commit 84b1ace):

* ``sidelobe_near`` (``N_cs`` 13): a weak peak in the last bin of window 3
  beside window 2, whose peak lies inside its window, so no two edge peaks
  face each other. The sidelobe bound removes it at one bin and at two bins,
  and two more root slots report it once it stands above the bound. The
  generator checks with the model that the boundary rule changes no report.
* ``boundary_five``: facing edge peaks at ``N_cs`` 4, all reported, and the
  same pairs at ``N_cs`` 5, one of each reported, both ways across the wrap
  between windows 1 and 0; edge peaks beside greater bins of windows that
  peak inside; and a tie of two saturated facing bins at ``N_cs`` 5, where
  the last-bin peak is kept.

The bench list already held twelve runs, the most that the sign-off command
accepts (``signoff help function``), so a case run now takes case names
joined by commas, and the two boundary runs hold the new cases
(``eco/eco1_tests.patch``):

.. code-block:: text

   +test=boundary,boundary_five +ready=high +seed=11
   +test=boundary_b,sidelobe_near +ready=toggle +seed=12

Results
-------

=====================================  =====================  ============================
Run                                    Release 1.1 detector   Release 1.0 detector
=====================================  =====================  ============================
``boundary,boundary_five``             pass                   fail, 31 errors (the bench's
                                                              limit)
``boundary_b,sidelobe_near``           pass                   fail, 15 errors
``boundary_five`` alone                pass                   fail, 12 errors, all at
                                                              ``N_cs`` 5
``sidelobe_near`` alone                pass                   pass (the rule does not act)
=====================================  =====================  ============================

The two boundary runs also pass in the four-state simulator (2.0 s and
1.2 s, build included). ``signoff run signoff/prach_eco1.toml --only
lock,design,bench --out build/signoff_eco_bench`` passed the whole list in
57 s, against the 40 s that the command advises:

.. code-block:: text

   note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow

Hand-applied mutants
--------------------

Eight mutants of the rule were applied by hand, one at a time, to a copy of
the patched detector and run through all twelve runs in Verilator. Every one
is caught, and only by the two boundary runs; the table with each run's
error count is in ``doc/verification.rst`` (*Coverage and mutants*).

==============================================  ==============================
Mutant                                          Caught by
==============================================  ==============================
Tie to the first-bin peak                       ``boundary_five`` (2 errors)
Rule from ``N_cs`` 4 / from ``N_cs`` 6          ``boundary_five`` (17 / 12)
Upper window's edge not tested                  ``boundary_five`` (5),
                                                ``sidelobe_near`` (6)
Lower window's edge not tested                  ``boundary_five`` (6)
Wrap between windows 1 and 0 dropped            both boundary runs
Comparison reading the wrong bin (two mutants)  both boundary runs
==============================================  ==============================

The first five pass every check of the old ``boundary`` and ``boundary_b``
cases, so before these cases they would have survived.

Not run: the mutants in the four-state simulator or in the sign-off
command's mutant check; ``N_cs`` 1 to 3 and 6 to 12; a tie at the profile's
clamp of 2**32 - 1.
