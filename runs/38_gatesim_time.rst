Run 38: gate-level time and the split of ``end_mask``
=====================================================

Release 1.4's level ``prach_dense_eco2`` failed its gate-level check on one
run: ``end_mask`` (3,710,497 core cycles) gave no verdict within the
sign-off command's 20 minutes on the routed netlist, from any of its four
starts (run 37). This run measures where the gate-level time goes, splits
the run into two shorter ones that keep every case, and measures them on
the routed netlist before the whole sign-off of run 39.

Gate-level times of release 1.4
-------------------------------

``scripts/gatesim_times.py`` reads the logs that the sign-off command leaves
in ``build/signoff/LEVEL/gatesim/{synth,final}``: the core clock's cycles
(``SIGNOFF clock core_clk``), and the simulator's wall and processor
seconds. For each run and netlist it gives the slowest of the four starts.
``make gatesim-times`` runs it on the four levels of a whole sign-off and
fails when a run took over 900 s (three-quarters of the time-out) or gave
no verdict; ``make gatesim-times-fails`` shows it failing on a level with
one run left without a time. It also fails on the logs of run 37 itself,
which it was first run on. Rates are in thousands of cycles per processor
second.

The level ``prach_dense_eco2`` in the release run of run 37 (clean clone of
d19dd43, nothing else on the machine):

=================================================  =========  ==========  =====  ==========  =====  =====
Run                                                Cycles     Synth wall  Rate   Final wall  Rate   Ratio
=================================================  =========  ==========  =====  ==========  =====  =====
``workload``                                       1,314,137  140 s       9.38   567 s       2.32   4.05
``boundary,boundary_five,ready=high,seed=11``      1,045,610  133 s       7.88   475 s       2.20   3.58
``sidelobe,masked_antenna,seed=8``                 848,519    132 s       6.45   385 s       2.20   2.93
``back_to_back,seed=3``                            838,027    94 s        8.93   365 s       2.30   3.89
``root_values,seed=10``                            460,335    57 s        8.06   210 s       2.19   3.67
``boundary_b,sidelobe_near,ready=toggle,seed=12``  450,548    62 s        7.30   198 s       2.28   3.21
``random_order,seed=2``                            251,558    35 s        7.18   108 s       2.34   3.07
``ready_low,seed=4``                               249,566    26 s        9.44   115 s       2.17   4.34
``reset_core,seed=6``                              242,164    36 s        6.67   116 s       2.08   3.21
``reset_sweep,seed=7``                             216,846    43 s        5.03   97 s        2.23   2.26
``report_once,seed=5``                             8,604      2 s         5.57   4 s         2.28   2.44
``end_mask,seed=13``                               3,710,496  436 s       8.53   none        --     --
=================================================  =========  ==========  =====  ==========  =====  =====

The wall time is the slowest start's; with nothing else running it equals
the processor time within 1%. ``end_mask`` ran about 20 minutes on the
routed netlist before the command stopped it, and its logs are empty. At the
routed netlist's 2.2 to 2.3 thousand cycles a second it needs about 1,650 s.
The sign-off of the same level in the record clone of run 37 gave the same
picture (``workload`` 565 s, ``end_mask`` no verdict).

The longest run of each other level, from the record run of run 37 (clean
clone of 7111a7b):

================  ============  =========  ==========  =====  ==========  =====  ===========
Level             Run           Cycles     Synth wall  Rate   Final wall  Rate   Final cpu
================  ============  =========  ==========  =====  ==========  =====  ===========
``prach``         ``workload``  1,314,137  166 s       8.06   583 s       2.26   581 s
``prach_eco1``    ``workload``  1,314,137  160 s       8.41   651 s       2.03   646 s
``prach_dense``   ``workload``  1,314,137  342 s       7.76   1,146 s     2.15   613 s
================  ============  =========  ==========  =====  ==========  =====  ===========

Runs whose gate-level time was over three-quarters of the 20-minute
time-out (900 s), at any level of run 37:

* ``prach_dense_eco2``, routed netlist, ``end_mask``: no verdict, in the
  record run and in the release run.
* ``prach_dense``, routed netlist, ``workload``: 1,146 s (95% of the
  time-out) from its third start, with 613 s of processor time. CI ran
  beside the first hour of that record run, and the machine's load was
  about 32 on 15 cores, so the wall time was nearly twice the processor
  time. No run of any level used over 651 s of processor time.

So besides ``end_mask``, the time-out is safe only on a machine that runs
the sign-off alone: the whole sign-off of run 39 is run with nothing beside
it.

Why the routed netlist is slower
--------------------------------

On every level the routed netlist runs at 2.0 to 2.4 thousand cycles a
second and the synthesized one at 5 to 11 thousand: about a quarter of the
rate, not half. What the netlists and the simulator show (level
``prach_dense_eco2``, run 37's files):

=======================================  ====================  ==================
Item                                     Synthesized netlist   Routed netlist
=======================================  ====================  ==================
Cells in the Verilog netlist             86,185                107,412
Flip-flops                               17,477 plain          17,717 scan (240
                                                               of them spares)
Hold buffers                             0                     13,663
Other buffers (clock tree, repair)       188                   3,747
Clock gates                              91                    91
Cells in the simulated model             70,675                72,058
Clock nets that flip-flops are edge-     95                    95
triggered on
Flip-flops whose next state reads        0                     17,580 references
``scan_en``
Generated model, C++                     85 MB, 152 files      100 MB, 181 files
=======================================  ====================  ==================

* **The buffers are not simulated.** The sign-off command's netlist reader
  merges buffers into wires: its model of the routed netlist has no line
  for any of the 13,663 hold buffers or the clock-tree buffers, and the
  flip-flops sit on the same 95 clock nets as in the synthesized netlist
  (the clock multiplexer's output and the 91 gated clocks). The 1,383
  cells more in the model are mostly the spare cells (1,098, 240 of them
  flip-flops on the core clock).
* **Every flip-flop is a scan flip-flop.** Its next state is a multiplexer
  of its data and the previous flip-flop of its chain under ``scan_en``,
  where the synthesized netlist has the data alone.
* **The simulator makes the same number of steps, each dearer.** Counted
  with probes on the simulator's two evaluation functions over
  ``report_once`` (8,604 cycles), both netlists take 37,220 evaluations of
  the active region and 18,612 of the non-blocking region (4.3 and 2.2 a
  cycle), but the routed netlist takes 3.41 s where the synthesized one
  takes 0.85 s. A 90-second profile of ``workload`` puts 74% of the
  routed netlist's time in the active region's evaluation (3% on the
  synthesized netlist), where the simulator computes the flip-flops'
  next states on their clock edges; its code there has 23,547 statements
  against 4,090.

What in the scan flip-flops makes the simulator do that work in the
active region, and about a hundred times more of it in each evaluation,
was not traced further. The clock-tree and hold buffers are not the cause,
since the simulated model does not hold them.

The runs of release 1.4.1
-------------------------

A run's time grows with its cycles, and the cycles of a case's occasions
grow with its enabled antennas: each antenna's capture is 200,064 samples,
one a cycle, so an occasion on four antennas takes 800,000 cycles. The
sign-off command allows twelve runs; ``end_mask`` is split in two and the
cases ``sidelobe``, ``masked_antenna`` and ``root_values``, which share the
set-up of ``test_case`` (``rpt_ready`` random, the round order), join in
one run. The occasions with work in the first run use one antenna each
where release 1.4 used two or four (masks 0x2 for 0x3, 0x8 without a UE for
0xF); the four-antenna capture is kept in the zero-work occasion of the
second run, and the two-antenna ones in the zero-work 0x5 and the 0x9
occasions. The end report held at the reset is the one of the 0x8 occasion
that follows the four-antenna zero-work occasion, instead of a replayed
0x4 occasion.

.. list-table::
   :header-rows: 1

   * - Case of run 35
     - Run of release 1.4.1
     - Masks
   * - Masks back to back, a commit during processing, end reports after the next strobe and the next armed set
     - ``end_mask`` (occasions 0 to 2)
     - 0x1, 0x2, 0x8
   * - ``rpt_ready`` stalled so end reports leave after the next strobes, then toggling, a set 0xB armed and never strobed
     - ``end_mask`` (occasions 2 to 4); the stalled end report is also checked on ``rpt_data``
     - 0x8, 0x0, 0x4
   * - Mask 0 (an empty occasion)
     - ``end_mask`` (occasion 3)
     - 0x0
   * - ``ROOT_COUNT`` 0 with masks 0x4, 0x5, 0xF, 0x8
     - ``end_mask`` (0x4, 0x5), ``end_mask_reset`` (0xF, 0x8)
     - 0x4, 0x5, 0xF, 0x8
   * - Zero-work occasion on antennas 0 and 2, then an empty one at the first cycle taken (143)
     - ``end_mask`` (number 5, then 6 at cycle 143)
     - 0x5, 0x0
   * - Zero-work occasion on four antennas, then a short one at the first cycle taken (255)
     - ``end_mask_reset`` (number 0, then 1 at cycle 255)
     - 0xF, 0x8
   * - Core reset with an end report queued
     - ``end_mask_reset`` (the 0x8 end report)
     - 0x8
   * - Bit 3 with a detection after the reset, then an empty occasion
     - ``end_mask_reset`` (``end_mask/after_reset`` unchanged)
     - 0x9, 0x0

Every run checks every end report against the mask that the testbench
wrote for its occasion, as in release 1.4, and the two new runs also
against the model's expected files. ``model/generate_cases.py`` writes
``end_mask`` (six occasions) and ``end_mask/reset`` (two) with the model's
``--end-mask`` switch and checks them: in ``end_mask`` masks with none, one
and two antennas, each mask bit 0 in one occasion and 1 in another, every
mask different from the next, occasion 2 with mask 0x8 and no detection, and
zero-work masks 0x4 and 0x5; in ``end_mask/reset`` the masks 0xF and then
0x8 with ``ROOT_COUNT`` 0. ``make test-model`` passes.

In Verilator, as the sign-off bench builds it, ``end_mask`` runs 1,249,785
cycles in 12.6 s and ``end_mask_reset`` 1,439,505 cycles in 14.8 s.

Measured on the routed netlist
------------------------------

The routed netlist of release 1.4 (the layout does not change) was built
into a gate-level model by the sign-off command's own build command of run
37, with the new testbench, and each new run was started from the four
starts, all eight at once and nothing else on the machine:

===================  =========  ======  ======  ======  ======  =======
Run                  Cycles     seed1   seed2   seed3   ones    Verdict
===================  =========  ======  ======  ======  ======  =======
``end_mask``         1,249,784  490 s   485 s   489 s   490 s   pass
``end_mask_reset``   1,439,504  565 s   563 s   563 s   561 s   pass
===================  =========  ======  ======  ======  ======  =======

Both are within the 15 minutes that this release sets them, with 335 s to
spare at the least. The joined run of ``sidelobe``, ``masked_antenna`` and
``root_values`` has 1,305,644 cycles, fewer than ``workload``.

The bench
---------

``signoff run signoff/prach_dense_eco2.toml --only lock,design,bench -j 14
--out build/signoff/w_bench`` passed lock, design and all twelve runs. The
runs took 59 s in all, against the 40 s that the command advises (release
1.4: 82 s in run 37, 93 s in run 35):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 55 s
           note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow

Release 1.3 and the deliberate bugs
-----------------------------------

``make test-eco2-old-fails`` applies the tests to release 1.1's copy without
the RTL change. Both runs fail, with 9 errors together, as run 35 had:

.. code-block:: text

   bench: run 1: +test=end_mask +seed=13
   ERROR [218887] report 8000000100000000, expected 8001000100000000 (flags aside)
   ERROR [417254] report 8010000100000000, expected 8012000100000000 (flags aside)
   ERROR [638207] no end report with mask 8 waits: rpt_valid 1, rpt_data 8020000000000000
   ERROR [640207] report 8020000000000000, expected 8028000000000000 (flags aside)
   ERROR [838365] report 8040000000000000, expected 8044000000000000 (flags aside)
   ERROR [1247167] report 9050000000000000, expected 8055000000000000 (flags aside)
   bench: run 1: BENCH FAIL (6 errors)
   bench: run 2: +test=end_mask_reset +seed=14
   ERROR [809032] report 9000000000000000, expected 800f000000000000 (flags aside)
   ERROR [1017999] no end report with mask 8 waits: rpt_valid 1, rpt_data 8010000000000000
   ERROR [1436895] report 8000000100000000, expected 8009000100000000 (flags aside)
   bench: run 2: BENCH FAIL (3 errors)

The nine errors of run 35 were the end reports of masks 0x1, 0x3, 0xF and
0x4 (``ROOT_COUNT`` 0), of the zero-work 0xF, 0x8 and 0x5 occasions, the end
report waiting at the reset and the 0x9 occasion's. The new runs give the
end reports of 0x1, 0x2 (for 0x3), 0x8 (for 0xF, waiting and then leaving),
0x4 and 0x5, of the zero-work 0xF occasion, the end report of the
0x8 occasion waiting at the reset (which stands for the zero-work 0x8's and
the replayed 0x4's), and the 0x9 occasion's. The mask 0 end reports pass on
both releases. On release 1.4 (``build/eco2/source``) both runs pass.

``make test-eco2-mutants`` runs each of the seven deliberate bugs of run 35
on a fresh copy of release 1.4 through both runs; the unchanged copy passes
first. Every bug is caught, and each by both runs:

==============================  ============  ==================
Bug                             ``end_mask``  ``end_mask_reset``
==============================  ============  ==================
``eco2_mask_armed``             6 errors      2 errors
``eco2_mask_bit3_stuck``        2 errors      3 errors
``eco2_mask_in_detection``      2 errors      1 error
``eco2_mask_other_buffer``      8 errors      4 errors
``eco2_mask_port_narrow``       2 errors      3 errors
``eco2_mask_reversed``          6 errors      1 error
``eco2_mask_root_slot_wire``    8 errors      4 errors
==============================  ============  ==================

With seven jobs of two threads the target took 3 min 8 s; with three jobs
of four threads, 5 min 57 s. CI with both targets took 30 min 12 s (run 39),
over its 30 minutes, so they stay outside ``make ci``.

Not run or weak
---------------

* The occasions with work in ``end_mask`` use one antenna each. A
  four-antenna occasion with a UE and a nonzero mask is in ``workload`` and
  the other cases, whose end reports every run checks against the written
  mask, but not under the timing of ``end_mask``.
* The end report of the zero-work 0x8 occasion is checked on ``rpt_data``
  while it waits, not as it leaves.
* Why the scan flip-flops cost the simulator that much was not traced into
  its scheduler (see above).
* The new runs were not run in the four-state simulator.
