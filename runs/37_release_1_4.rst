Run 37: release 1.4 records
===========================

Release 1.4 adds the level ``prach_dense_eco2``, the metal-only change of
runs 35 and 36 on the derivative of release 1.3. This run gives the whole
sign-off of all four levels, the sign-off of the new level, its release run
and its hand-off, each in a clean clone with ``build`` on a cache folder of
its own.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran in a clean clone
of commit 7111a7b from 03:37 to 05:59, 2 h 21 min, uninterrupted, with at
most 28.7 GB held by its processes (summed every 10 s; the largest process
held 15.1 GB). CI ran beside its first hour.

=========================  ==========================================  =======
Phase                      Result                                      Minutes
=========================  ==========================================  =======
rebuild of four layouts    the final DEFs below                        20
``prach_dense``            SIGNOFF OPEN, 27 passed, drc open           43
``prach_dense_eco2``       SIGNOFF FAIL at once (see below)            0
``prach``                  SIGNOFF OPEN, 27 passed, drc open           36
``prach_eco1``             SIGNOFF OPEN, 28 passed, drc open           40
own checks                 pass at ``prach``, ``prach_eco1``,          3
                           ``prach_dense``; fail at the new level
=========================  ==========================================  =======

The rebuild gave the final DEFs of the earlier releases byte for byte:
``prach`` a71077ec..., ``prach_eco1`` 132ae5b7..., ``prach_dense`` of
release 1.3 ef52f201..., and ``prach_dense_eco2`` aa95e88a..., the DEF of
run 36. In the clean clone of the release run (commit a03042e), ``make
dense-gds DENSE_SPARES= DENSE=build/dense_1_2`` gave release 1.2's
b20cea2d.... The three earlier levels recorded the figures of run 34 again,
so ``runs/signoff.csv`` did not change for them.

The new level failed every check at once: ``make signoff`` cleans the build
folder and then built the ECO's layout with ``make eco2-layout``, which did
not build the patched copy's ``design.json`` or the synthesized netlist of
the changed RTL that the level's configuration names:

::

   ERROR bench        0 of 1 items passed, 0 s
           error run: design: there is no file build/eco2/design.json

Commit 81bf537 makes ``eco2-layout`` build both. In the same clone, after
``git pull`` to 81bf537 and ``make eco2-layout eco2-gds FLOW_THREADS=8``
(which built the copy and the netlist and left the layout as it was), the
level was signed off by the command that ``make signoff`` runs for it,
``signoff run signoff/prach_dense_eco2.toml --record -j 14``, from 05:59 to
06:50 (51 min, at most 32.2 GB summed, 13.8 GB in the largest process), and
``make own-checks-eco2`` followed.

The new level
-------------

::

   PASS  frozen       20 of 20 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      23 of 24 items passed, 3021 s
         fail final/test=end_mask,seed=13: fails from seed1, seed2, seed3, ones:
         no verdict after 20 minutes
   OPEN  drc          3 of 4 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF FAIL prach_dense_eco2 (not signed off): 27 passed; failed: gatesim; open: drc

Every other check passed, with the figures of run 36 and these: power 89.87
mW on the workload, static drop 2.09% on ``VDD`` and 1.65% on ``VSS``,
coverage 99.7% of lines and 98.4% of branches, mutants 30 of 30 and 18 of 20
(the known survivors 92 and 96), cells added, removed, resized and moved 0
and 33 nets rerouted against their goals. The worst slew at TT and FF is the
end of the mask-1 wire at ``spare_090_nor2_11/A`` (219.5 and 203.1 ps, limit
320 ps); at SS it is 288.3 ps elsewhere, as in release 1.3. The 17 figures
went into ``runs/signoff.csv`` (commit d19dd43).

The gate-level run of ``end_mask`` is the miss. Extended after the review
(run 35), it takes 3,710,497 cycles, and the command stops a gate-level run
that has no verdict after 20 minutes. It passed on the synthesized netlist
from all four starts in about 10 minutes each, and ran out of time on the
routed netlist, which holds 21,000 more cells. Every other run passed on
both netlists. The run is to be split into two shorter ones, which the
bench's limit of twelve runs allows only by joining two case runs; the miss
stands in ``signoff/pending`` with its figure, so the level reads SIGNOFF
OPEN from then on.

``make own-checks-eco2`` passed: clocks (insertion 337.1 ps, 367.1 ps late;
skew 39.5 and 22.4 ps; SRAM offsets 75.2 to 88.6 ps at SS and 54.0 to 65.3
ps at FF), cells (105,466 with the 14 used spares; hold buffers 5.40%, SLVT
4.03%), scan shift through every chain, macro pins (180 markers, 99 of 99
pins marked), loops (+62.5 and +70.3 ps at SS), the checks of the used spares
with each bad input caught, and the four-state reset run on the patched
copy.

Release run
-----------

``signoff run signoff/prach_dense_eco2.toml --release -j 14`` ran in a
clean clone of d19dd43 (after ``make eco2-layout eco2-gds FLOW_THREADS=8``,
which built the same DEF aa95e88a...) from 06:56 to 07:48, 52 minutes:

::

   PASS  record       19 of 19 items passed
   FAIL  gatesim      23 of 24 items passed, 3148 s
   FAIL  drc          3 of 4 items passed
   SIGNOFF FAIL prach_dense_eco2 (not signed off): 28 passed; failed: gatesim, drc

A release run admits no open item, so it fails on the two pending rows: the
M4.S.2 ``tool:`` row and the gate-level time-out of ``end_mask``. Every
other check passed, and the record check found all 19 figures within 2% of
the record.

Hand-off
--------

In the clean clone of commit a03042e, ``make dense-handoff``, ``make
eco2-handoff``, the views' bad inputs (``view-sdc-fails``,
``handoff-fails``, ``view-check-fails`` on the ECO's views) and ``make
eco2-abstract-check eco2-abstract-check-fails`` all passed. Every
stand-alone constraint file read back within 0.420 ps, and the models read
every interface within 1.84 ps of flat timing (at most +1.84 ps optimistic,
scan input hold in shift mode at SS; within the 5 ps limit). The abstract
holds the same 161 pins and obstructions as release 1.3's, in another
order. Flat port timing moved by at most 0.83 ps from release 1.3 (run 36).

What was not run
----------------

``make signoff`` was not run again after commit 81bf537 as one
uninterrupted whole: the four levels were signed off in one clone, three by
``make signoff`` and the new one by its own command after the fix. The
deck's draws with ``--seed 2`` and ``--seed 3`` were not run on the ECO
layout; its M4 and everything above are those of release 1.3, whose draws
are in run 34. ``make test-eco2-mutants`` ran in run 35, not here.
