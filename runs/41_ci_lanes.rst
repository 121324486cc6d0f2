Run 41: CI in three lanes
=========================

CI took 25 to 31 minutes at release 1.5 against its aim of 20, and release
1.4's mask runs on release 1.3 and on the 7 hand mutants of the mask had
been kept out of it to stay under 30. The tests ran one after the other.
A clean clone of commit b60b5c6, which only adds each test's time to its
line, gave 25 passed, 0 failed in 30 min 51 s, alone on the machine, with
214 minutes of processor time, so about 7 of the 15 cores were busy on
average.

Cause
-----

The sign-off command's function checks at the three levels took 858 s side by
side, 5 cores each, and most of that was the mutant check (703, 815 and
856 s). The four early checks took 712 s together, one after the other,
each on two single-threaded timing processes. Everything else took about
five minutes.

Fix
---

``make ci`` makes the patched copies of the ECO levels first and then runs
three lanes side by side, each test into its own log in ``build/ci``, and
prints the logs in the order of ``CI_TESTS`` with the count last. The
lanes share no build folder. The mutant check runs at release 1.5's level
alone, with 9 cores. That level holds every release's RTL change and the
newest bench, and ``make signoff`` still runs the mutants at every level.
The two older levels run lock, design, bench and coverage with 2 cores each.
With the time that this freed, the ring cut test and release 1.4's mask runs
(``test-eco2-old-fails``, ``test-eco2-mutants``) were put into CI.

Results
-------

Clean clones with an empty home folder, alone on the machine, times in
seconds:

=============================  ============  ============  ============
Test                           b60b5c6       74b72a3       067929f
                               one lane      three lanes   three lanes
=============================  ============  ============  ============
``test-signoff-function``      858           636           622
``early``                      201           254           236
``early-eco``                  121           178           157
``early-dense-placed``         234           226           221
``early-eco3``                 156           131           132
``test-eco2-old-fails``        (not run)     (not run)     91
``test-eco2-mutants``          (not run)     (not run)     214
Tests                          25 passed     25 passed     29 passed
Whole run                      30 min 51 s   10 min 58 s   13 min 0 s
=============================  ============  ============  ============

::

   ci: test-signoff-function finished, exit 0, 622 s
   ci: test-eco2-mutants finished, exit 0, 214 s
   eco2 mutants: 7 caught, 0 not caught
   ci: 29 passed, 0 failed

A clean clone of commit 5de8d2b, run as CI runs it (an environment with
only ``PATH`` and ``CI=true``, an empty home folder, standard input from
``/dev/null``), gave 29 passed, 0 failed in 12 min 43 s, the function checks
591 s. A clean clone of commit e9b6663, run the same way on a machine just
started, with an empty build cache and nothing else running, gave 29 passed,
0 failed in 8 min 51 s, the function checks 480 s.

The bench and coverage checks of the two older levels took 121 to 139 s
each at 2 cores, against 70 to 99 s at 5, and the mutant check at release
1.5's level 622 to 634 s at 9 cores, against 856 s at 5.

What was not run
----------------

CI no longer runs the mutant check at release 1.0's level and release 1.1's
ECO level. Their last mutant figures are those of the sign-off runs (30 of
30 and 18 of 20 at each level) and of the CI runs up to commit b60b5c6.
