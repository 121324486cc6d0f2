Release 1.3, spare cells in the derivative
==========================================

Release 1.3 is commit 2df461d: the derivative ``prach_dense`` with the spare
cells of :doc:`../doc/spares` (trial 3 of ``runs/33_spare_cells.rst``) beside
the two release levels, whose layouts did not move. Its record is commit
5283d4d, which changes ``runs/signoff.csv`` alone. The commits between them
(287d4cf, 7a5d2ed) change documents and run records only.

What was run
------------

* ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` in a clean clone of
  2df461d, with ``build`` linked to an empty folder, in the committed form:
  the three layouts rebuilt from synthesis to GDS, then one whole sign-off
  after the other at 14 cores, then the own checks of each layout. It ran
  uninterrupted and exited 0 after 2 h 18 min (8,285 s):

  ==========================  ========  ==============================
  Phase                       Minutes   Peak memory of the target (GB)
  ==========================  ========  ==============================
  Rebuild of three layouts    16        2.6
  ``prach_dense`` sign-off    44        27.6
  ``prach`` sign-off          33        25.7
  ``prach_eco1`` sign-off     41        28.5
  Own checks                  4         1.1
  ==========================  ========  ==============================

  The memory is the sum of the resident sizes of the target's processes,
  sampled every 10 s; the largest single process held 15.3 GB. The target
  fits the machine's 47 GB with 18 GB to spare. CI (``.ci/run`` on a clean
  clone of 7a5d2ed) ran beside the rebuild and the first sign-off, so those
  two phases are slower than alone; the machine's use peaked at 38.1 GB then.
* ``make dense-gds DENSE_SPARES= DENSE=build/dense_1_2 FLOW_THREADS=8`` in
  the same clone after the target: the derivative's flow with the spares off.
* ``make drc-seeds-dense`` (draws 2 and 3, 4 cores each) in the same clone.
* ``signoff run signoff/prach_dense.toml --release -j 12`` in a second clean
  clone of the record commit 5283d4d, after ``make dense-gds FLOW_THREADS=8``
  (5 minutes), which built the record's final DEF (``ef52f201...``).
* ``make dense-handoff`` and ``make view-sdc-fails handoff-fails
  view-check-fails`` on the derivative's layout in the working tree of
  7a5d2ed (``DENSE=build/dense_sp2``), whose final DEF is byte for byte the
  record's (``ef52f201...``).

Verdicts
--------

=============  ======================================  ==============================================
Level          Record run (``make signoff``)           Release run
=============  ======================================  ==============================================
prach_dense    SIGNOFF OPEN, 27 passed; ``drc`` open   SIGNOFF FAIL in 42 minutes, 28 passed
               on the M4.S.2 ``tool:`` row alone       (``record`` 19 of 19 within 2%); ``drc``
                                                       failed on the M4.S.2 row alone, which a
                                                       release run may not leave open
prach          SIGNOFF OPEN, 27 passed; same row       --
prach_eco1     SIGNOFF OPEN, 28 passed; same row       --
=============  ======================================  ==============================================

::

   OPEN  drc          3 of 4 items passed, 2299 s
           fail rule/M4.S.2: 180 of 'Min. horizontal spacing between M4 : 40nm' at (81.69, 104.75) in prach, ...
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN prach_dense (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of all three layouts passed, each also on its bad inputs
for ``prach``: clocks, cell shares, scan shift, macro pins, loops and pin
windows.

Layouts that did not move
-------------------------

==========================================  =======================  ==============================
Layout in the clean clone                   Final DEF (SHA-256)      Same as
==========================================  =======================  ==============================
``prach`` (release 1.0)                     a71077ec...              runs 29 and 31
``prach_eco1`` (release 1.1.1)              132ae5b7...              runs 29 and 31
``prach_dense``, spares off                 b20cea2d...              run 31 (release 1.2)
``prach_dense``, release 1.3                ef52f201...              trial 3 of run 33
==========================================  =======================  ==============================

``prach`` and ``prach_eco1`` gave the figures of run 29 again (setup at SS
+24.0 and +23.0 ps, shift hold at FF +3.9 and +3.8 ps, 102 DRC markers).

Figures of the derivative
-------------------------

======================================  ==========================  ==========================
Figure                                  Release 1.2 (run 31)        Release 1.3 (run 34)
======================================  ==========================  ==========================
Setup, func, SS / TT / FF               +22.7 / +141.5 / +200.1 ps  +29.6 / +151.7 / +210.3 ps
Hold, func, SS / TT / FF                +27.9 / +16.0 / +7.5 ps     +38.7 / +23.3 / +12.6 ps
Setup, shift, SS / TT / FF              +3543.8 / +3684.6 /         +3396.1 / +3591.0 /
                                        +3762.5 ps                  +3702.2 ps
Hold, shift, SS / TT / FF               +27.9 / +16.0 / +5.7 ps     +38.7 / +23.3 / +5.1 ps
Insertion delay at SS (late)            332.1 ps (360.4 ps)         337.1 ps (367.1 ps)
Skew, SS / FF                           33.9 / 24.7 ps              39.5 / 22.4 ps
SRAM offsets, SS (82 scheduled)         81.7 to 93.9 ps             75.2 to 88.6 ps
SRAM offsets, FF (61 scheduled)         59.1 to 69.7 ps             54.0 to 65.3 ps
Loops at SS, profile / CIC integrator   +87.3 / +49.3 ps            +62.5 / +70.3 ps
Hold buffers (spares left out)          5.09%                       5.40%
SLVT of instances (spares left out)     4.91%                       4.03%
Static drop, VDD / VSS                  2.09% / 1.64%               2.09% / 1.65%
Worst slew at SS                        291.1 ps                    288.3 ps
Utilization at the floorplan            64.01%                      64.01% (64.50% with spares)
Utilization, routed (sign-off)          69.90%                      70.56% (70.07% without spares)
Wire length                             798,726 um                  804,123 um
Power on the workload, TT               89.3 mW                     89.9 mW
Clock power, leakage (sign-off)         7.09 mW, 1.209 mW           7.28 mW, 1.200 mW
Cells, synthesized / placed             86,285 / 104,823            86,285 / 107,404
DRC markers, default draw (M4.S.2)      168                         180
======================================  ==========================  ==========================

The spare flip-flops' clock pins add about 0.2 mW of clock power; sign-off
reads the leakage at TT 9 uW lower than in release 1.2, within the change
that the new placement and repair make, so the spares' own 2.3 uW (Liberty,
every input low) is not seen apart. Functional setup at SS is 6.9 ps better
than in release 1.2, on a new placement and route; the cause was not traced
path by path. Shift setup at SS is the ``output_setup`` item, ``core_rst_n`` to ``rpt_valid``.

DRC draws
---------

The spares moved the default draw from 168 to 180 markers, so the three
draws were run again on the new layout (``scripts/macro_pin_windows.py``
after each, and ``scripts/check_macro_pins.py`` on the default one):

=============  ==================  ==================  ==========================
Draw           Release 1.2         Release 1.3         Pins held whole, marked
=============  ==================  ==================  ==========================
default        168 markers         180 markers         91 of 91, now 99 of 99
``--seed 2``   76                  76                  42 of 42, now 42 of 42
``--seed 3``   86                  86                  49 of 49, now 49 of 49
=============  ==================  ==================  ==========================

Every marker of every draw lies in a pin gap beside a stripe end, so the
``tool:`` row is kept with the new counts. The two seed runs took 37
minutes at 4 cores, beside the release run.

Hand-off views
--------------

``make dense-handoff`` wrote the 18 views and ``MANIFEST.tsv``. Every
stand-alone constraint file read back within the bound (largest difference
0.421 ps, ``core_rst_n`` hold in shift mode at TT), and the models read every
interface within 1.84 ps of flat timing, at most 1.84 ps better (scan input
hold in shift mode at SS). ``make view-sdc-fails handoff-fails
view-check-fails`` caught a misread port budget, a missing abstract, empty
models, the FF model at SS and a shift model cut by a fifth. The abstract
``prach.lef`` is byte for byte that of release 1.2.

The hold tables' correction of run 32 matters more on this layout: the
models as written before it (``build/views_dense/raw``) read the scan inputs'
hold in shift mode at SS 6.89 ps better than flat timing, over the 5 ps limit
(``scripts/view_compare.py`` on the raw checks); the largest excess that
``scripts/view_hold_drive.py`` took back was 5.17 ps at ``scan_in[12]``. The
remaining 1.84 ps is the per-input residue that run 32 describes.

The read-back bound of ``scripts/compare_slacks.py`` stays at 1.5 ps with
its cause (run 32); on this layout no difference exceeded 0.421 ps.

Open
----

* The M4.S.2 ``tool:`` row at all three levels; the release run fails on it.
* The checks find spares by name; a fix that uses spares must list them
  (finding S7).
* The review's limits of the spare mix (S1, S2, S12) and the ring region in
  a pin channel (S4) stand as written in :doc:`../doc/spares`.
