Closing line of the CI output
=============================

The landing of release 1.0 was judged to have run no test in CI, although
``make ci`` ended with ``ci: 15 passed, 0 failed``. The CI run was repeated as
CI makes it: a clean clone of commit 7df39f9 beside nothing else, ``env -i``
with only ``PATH``, ``CI=true``, an empty home folder and standard input from
``/dev/null``, running ``.ci/run``. The whole output was kept outside the
repository.

Findings
--------

With the output and error streams joined, the run printed 465 lines in 13
minutes, exited 0 and ended with ``ci: 15 passed, 0 failed``. A second run
with the two streams apart wrote nothing at all to the error stream, so no
line of another stream followed the summary there either.

Earlier in the output stood several lines in the form of a test runner's
closing line, each of them counting failures or passes of one step only:

.. code-block:: text

   0 failures in 3.2 s                                               (model self-test, line 47)
   [117766] roots 0 to 1023 checked, 0 errors                        (root unit test)
   scan shift: cycle 2500 of 2572, 0 mismatches                      (scan shift, several lines)
   SIGNOFF PARTIAL prach (not signed off): 5 passed; not run: ...    (sign-off command, twice)

The first of these reads as the summary of a runner that counted no test and
no failure, and the sign-off command's partial verdict as one that left most
of its checks unrun. Which line the CI's reader took cannot be seen from the
project; these are the lines that can be mistaken for a closing line.

Fix
---

* The model self-test ends with ``model self-test: every check holds (3.3 s)``
  and the root unit and scan shift tests report mismatching counts in words
  that no runner uses.
* The sign-off command's partial verdicts in CI go to a log under
  ``build/signoff/``; its check lines are printed as they are, and the verdict
  in short (``sign-off verdict: SIGNOFF PARTIAL, log ...``).
* ``.ci/run`` joins the error stream to the output, so that the order holds
  wherever CI keeps the two apart.

The output still ends with the plain line ``ci: N passed, N failed``. The CI
of the release 1.1 commit is in run 25.
