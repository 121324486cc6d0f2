Boundary runs on the release 1.0 and 1.1 detectors
==================================================

A preamble whose main lobe falls between the last bin of one cyclic-shift
window and the first bin of its neighbour was reported in both windows by
release 1.0. The boundary rule of release 1.1 keeps the stronger of two such
facing edge peaks. This run shows the new testbench runs failing on the 1.0
detector and passing on the changed one.

The testbench and its two runs come from ``eco/eco1_tests.patch``, and the
detector change from ``eco/eco1_rtl.patch``. Both were applied to copies of
commit 7df39f9's sources and built in Verilator (``--binary --timing``) as the
sign-off command builds its bench, one run at a time, with ``+period_ns=0.8138``
last.

Cases
-----

``model/generate_cases.py`` writes two case folders. Each occasion has one
antenna and four roots, and each root steps one preamble's start by 48 input
samples (a quarter sample at 1.28 Msps), so the four roots sweep the peak by
a quarter bin across a boundary.

==============  ======  =========================================================
Case            N_cs    Boundaries swept
==============  ======  =========================================================
``boundary``    13, 46  The wrap between windows 1 and 0, windows 45 and 44 and 7
                        and 6 at 13, 12 and 11 at 46; one step 0.001 bins from a
                        boundary; two preambles at facing edge bins, lower window
                        stronger
``boundary_b``  26      The wrap, windows 19 and 18; two preambles at facing edge
                        bins, upper window stronger; two preambles two bins apart
==============  ======  =========================================================

Without the rule the model sends 13 detection reports more in ``boundary``
and 6 more in ``boundary_b``. Every extra report is an edge peak that faces a
kept one, and they include first-bin, last-bin and wrap cases. No case of
release 1.0 changes under the rule.

Results
-------

On the release 1.0 detector the ten runs of release 1.0 pass and both new
runs fail. The reports that arrived match the model without the rule, up to
the run's end (27 of 36 and 15 of 18):

.. code-block:: text

   boundary:   ERROR [216126] report 4000100009eaa915, expected 4000040f1115b0c9
   boundary:   ERROR [224274] report 8000000e00000000, ...     (count 14 where 9 is expected)
   boundary:   BENCH FAIL (25 errors)
   boundary_b: ERROR [215963] report 40001c1f1675f1d1, expected 4000180028e81eaa
   boundary_b: BENCH FAIL (12 errors)

With ``eco/eco1_rtl.patch`` all twelve runs print ``BENCH PASS``, and the
workload still measures 185,585 cycles:

.. code-block:: text

   boundary:   [425293] report 8010000c00000000
   boundary:   counters: occasions 2, dropped 0, ignored 0, lost 0
   boundary_b: [601] rpt_ready toggle
   boundary_b: [224253] report 8000000b00000000

The twelve runs also pass in the four-state simulator.

==========================  ==================  ==================
Item                        Release 1.0         Release 1.1
==========================  ==================  ==================
``boundary`` (ready high)   FAIL, 25 errors     PASS
``boundary_b`` (toggling)   FAIL, 12 errors     PASS
Ten runs of release 1.0     PASS                PASS
Bench time, one at a time   47 s (ten runs)     56 s (twelve runs)
==========================  ==================  ==================

Both bench times exceed the 40 s that the sign-off command advises. They were
taken on a loaded machine; the sign-off command's bench check passed all
twelve runs on the ECO level (run 22).

Not run here: the ``scaling`` and ``config_limits`` cases on the 1.1
detector, and a boundary sweep at ``N_cs`` below 5, where the rule does not
apply. The ``sidelobe`` run shows the sidelobe bound at one and two bins less
sharply on release 1.1, because the boundary rule also removes the sidelobe
that lies in the facing bin across the wrap.
