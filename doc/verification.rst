Verification
============

The block is verified against the reference model at its ports. The
self-checking testbench (``tb/prach_tb.sv``) was written from the
specification and :doc:`interface` alone, apart from the RTL, and drives and
reads only the block's ports. It builds every input sample from a case folder
with integer arithmetic, configures the block over the ring, and compares
each report bit for bit with the model's expected reports. The model
(``model/prach_model.py``) was written from the specification alone and
generates the expected reports of every case (``model/generate_cases.py``,
files under ``tests/cases/``).

Testbench runs
--------------

Each run is selected by ``+test=NAME``. A run of a case folder takes
``+ready=high``, ``toggle`` or ``random`` (the default) for ``rpt_ready``. The
sign-off command runs the twelve below in the simulator that it uses. Each
also passes in the project's four-state simulator with the release 1.1
detector. There the ``boundary`` run took 2.0 s and the ``boundary_b`` run
1.2 s, build included, with the plusargs of the list, and both gave the same
reports as in Verilator.

==================  ==============================================================
Run                 What it shows
==================  ==============================================================
``workload``        One occasion, four antennas, 16 roots at the nominal sample
                    rate; prints ``FIGURE occasion_cycles`` and
                    ``FIGURE points_per_cycle``, holds the cycle count to the
                    specification's schedule, gives the activity for power
``random_order``    Streams in random order with bursts, different sample counts
                    per stream before the strobe (S5), ``rpt_ready`` toggling
``back_to_back``    Three occasions with different configurations (R2, R13); a
                    multi-frame update with the strobe between frames (R3, C1);
                    an empty occasion strobed while the engine holds the other
                    buffer, which shows the buffers' order
``ready_low``       ``rpt_ready`` low across occasions, early, repeated and
                    dropped strobes, lost reports, flags and counters (R4)
``report_once``     Every report exactly once with ready high, toggling and
                    random (R6)
``reset_core``      Core reset in mid capture and mid processing, ring reset in
                    mid frame, accesses in the first cycle after each (R3, R5)
``reset_sweep``     Minimum-length resets alone and together after random
                    traffic, swept across the configuration transfer (R5, S6)
``sidelobe``        A strong preamble whose sidelobes fall into the next windows
                    at distances 1 and 3 (S2)
``masked_antenna``  Buffer reuse with antenna 0 masked (S1)
``root_values``     Every bit of every root slot at 0 and at 1, each slot
                    reporting noise peaks
``boundary``        The cases ``boundary`` and ``boundary_five`` with ``rpt_ready``
                    high. The boundary rule at ``N_cs`` 13 and 46: preambles
                    whose delay steps by a quarter sample across window
                    boundaries, the wrap between windows 1 and 0 among them,
                    and two preambles at facing edge bins. The rule's start:
                    facing edge peaks at ``N_cs`` 4, all reported, and at 5,
                    one of each pair reported, both ways across the wrap,
                    edge peaks beside greater bins of windows that peak
                    inside, and a tie of two saturated facing bins
``boundary_b``      The cases ``boundary_b`` and ``sidelobe_near`` with
                    ``rpt_ready`` toggling. The boundary rule at ``N_cs`` 26:
                    the same steps, two preambles at facing edge bins and two
                    preambles two bins apart. The sidelobe bound at one bin
                    and at two bins beside a window that peaks inside, with
                    no facing edge peaks, and the weak peak reported when it
                    stands above the bound
==================  ==============================================================

A case run takes a list of case names joined by commas (for example
``+test=boundary,boundary_five``) and runs the cases one after the other
without a reset. The two boundary runs use this because the sign-off
command accepts at most twelve runs, and the list already holds twelve. The
runs keep the names of their first case.

The ``scaling`` and ``config_limits`` cases (saturation with and without
``SCALE``, S3; ``ROOT_COUNT`` 0 and over 16, mask 0, ``CYCLIC_SHIFT`` over
839, roots 0 and 839) pass as runs of their own but are not in the sign-off
list, to keep its runs short.

Each boundary case sends one occasion per ``N_cs`` on one antenna, so that
the runs stay short. Without the boundary rule the model sends 13 and 6
detection reports more in ``boundary`` and ``boundary_b``, and 5 more in
``boundary_five``. ``sidelobe_near`` gives the same reports with and without
the rule. Each case was also run alone. The release 1.1 detector passes all
of them, and the release 1.0 detector gives:

====================================  ===========  ===============================
Run                                   Release 1.1  Release 1.0
====================================  ===========  ===============================
``boundary,boundary_five`` (list)     pass         fail, 31 errors (the bench's
                                                   limit)
``boundary_b,sidelobe_near`` (list)   pass         fail, 15 errors
``boundary_five`` alone               pass         fail, 12 errors, all in the
                                                   occasions at ``N_cs`` 5
``sidelobe_near`` alone               pass         pass, as expected, because the
                                                   rule does not act in it
====================================  ===========  ===============================

The ``N_cs`` 4 occasion of ``boundary_five`` also passes on release 1.0,
because the rule does not act below ``N_cs`` 5. Run one at a time in
Verilator on a shared machine, the twelve runs took 56 s together before
the two new cases were added, of which the boundary runs took 4.3 s and
2.2 s. With them, the twelve took 67 s, of which the two boundary runs
took 10.6 s and 4.4 s. The ten runs of release 1.0 took 47 s on the
same machine. Both levels exceed the 40 s that the sign-off command advises.
The sign-off command's bench check passed the twelve runs of the list with
the new cases at the ECO level in run 29, and gave their total as 45 s
(57 s in run 28, beside other work), and the ten runs of release 1.0 at its
own level.

Cycle count of the workload
---------------------------

The workload run measures ``occasion_cycles`` from its last needed input
sample to the transfer of its end report. It fails when the count is over
the specification's 480,000 cycles, or when it differs by more than 200
cycles from the figure that the specification's transform schedule gives for
the run's configuration and the ``POINTS_PER_CYCLE`` read from
``CAPABILITY`` (185,585 at P = 2, 163,569 at P = 4). The stimulus of the run
is fixed, so the count of a correct design does not vary. Only another order
of the streams' last samples would move it, through the decimator tail, by up
to 171 cycles. The tolerance of 200 cycles covers that, and stays under the
340 cycles that one more cycle in each of the occasion's 340 transform passes
would add.

The P = 2 figure was measured in both simulators and in every gate-level run
of the workload in the whole sign-off of run 16. The P = 4 figure was measured
once, with a copy of the testbench that sets the parameter, because the
sign-off bench may not override it.

Own tests
---------

==================================  ================================================
Test                                What it shows
==================================  ================================================
``tests/ring_pair_tb.sv``           Two blocks in series addressed by hop count (S4)
``tests/reset_x_tb.sv``             No unknown control output after minimum-length
                                    resets, in four states (R5)
``tests/reset_skew_tb.sv``          From release 1.5, a ring reset that reaches
                                    part of the ring node late leaves the armed
                                    set whole and every forwarded byte whole
``scripts/scan_shift.py``           A shift through every one of the 16 chains
``scripts/check_clocks.py``         Insertion delay, skew and scheduled offsets,
                                    and parasitics on every clock net
``scripts/check_cells.py``          Hold-buffer share, SLVT share, utilization
``scripts/check_placed.py``         Floorplan and scan targets of the placed design
``scripts/check_macro_pins.py``     Every M4.S.2 marker of the sign-off deck lies
                                    at an SRAM pin beside the end of a supply
                                    stripe, where no wire can meet the rule
``scripts/macro_pin_windows.py``    Every connected pin of that kind that a DRC
                                    window held whole carries a marker
``scripts/check_loops.py``          The profile and CIC integrator loops keep
                                    10 ps of setup at SS without an offset
``model/test_model.py``             The model's own checks (root spectrum,
                                    transforms, the sidelobe and boundary
                                    rules, a planted preamble)
``tb/prach_correlator_root_tb.sv``  Every 10-bit root value through the root
                                    parameter unit, with its inverse, start phases
                                    and start steps compared with ``phi(m)`` and
                                    ``d(m)`` of the specification in the first and
                                    second ready cycle
==================================  ================================================

Each of these fails on a bad input (a deliberate-bug patch under
``tests/faults/`` or a bad input made on the fly by its make target). The
root unit's testbench runs as ``make test-root-unit`` in Verilator and the
simulator, and in CI. ``tests/faults/root_scale_inverted.patch`` inverts the
``SCALE`` step's phase condition of stream 2, and ``make test-faults-own``
shows the test failing on it. The sign-off command's own mutant of that
condition also failed it (1,022 of 1,024 roots wrong in stream 2) on a copy
of the RTL.

Occasion-end mask
-----------------

From release 1.4 bits 51:48 of the occasion-end report give the
``ANTENNA_MASK`` that the occasion was processed with (see
:doc:`interface`, *Reports*). The testbench of release 1.4 is
``eco/eco2_tests.patch``, which ``make eco2-source`` applies to release 1.1's
copy after the RTL change. In every run it expects each end report to carry
the mask that it wrote for that occasion. The cases made before release 1.4
hold 0 in these bits, so the testbench puts the mask in. The ``end_mask``
case holds the model's masks (``--end-mask``), and the testbench fails a run
whose case disagrees with the mask that it wrote.

Release 1.4 played all of it in one run, ``end_mask``, of 3,710,497 cycles,
which gave no verdict on the routed netlist within the sign-off command's 20
minutes (run 37). From release 1.4.1 the same cases are in two runs of at
most 1.44 million cycles (run 38). Each antenna's capture takes 200,064
cycles, so the occasions with work in the first run use one antenna each;
the four-antenna capture is that of a zero-work occasion in the second.

The cases are written by ``model/generate_cases.py`` with the model's
``--end-mask`` switch: ``end_mask`` with six occasions (masks 0x1, 0x2,
0x8, 0x0, 0x4 and 0x5, the last two with ``ROOT_COUNT`` 0, UEs in the 0x1
and 0x2 occasions), ``end_mask/reset`` with two (0xF and 0x8, both with
``ROOT_COUNT`` 0), and ``end_mask/after_reset`` with two (0x9 with two roots
and a UE on antennas 0 and 3, then 0x0), whose numbers start at 0, as the
block's do after a reset. An occasion with ``ROOT_COUNT`` 0 sends only its
end report, with a count of 0 and its own mask. The generator checks with
the model that each end report holds its own occasion's mask and that every
other report and field is the same as without the switch; in ``end_mask``
that the masks enable none, one and two antennas, that each mask bit is 0
in one occasion and 1 in another, that every mask differs from the next,
that the 0x8 occasion has no detection, and that the zero-work masks
include 0x4 and 0x5; in ``end_mask/reset`` the masks 0xF and then 0x8; and
that the 0x9 occasion has a detection and is followed only by masks with
bit 3 clear. The table of cases in ``tests/cases/README.rst`` stays as the
sign-off's lock holds it for the earlier releases, so they are described
here instead.

The run ``+test=end_mask +seed=13`` plays the first five occasions so that
every end report leaves after a later set was armed, and most of them after
the next occasion's strobe took that set:

========  ====  =====  ==============================================================
Occasion  Mask  Roots  Timing
========  ====  =====  ==============================================================
0         0x1   2      ``rpt_ready`` high. The next set is committed after the capture
                       ended, while the occasion is processed.
1         0x2   1      Strobed while occasion 0 is processed, so occasion 0's end
                       report leaves after this strobe.
2         0x8   1      ``rpt_ready`` is held low from its last sample on, so its end
                       report waits in the queue; it has no detection, so the end
                       report heads the queue and must stand on ``rpt_data`` with
                       mask 0x8 once processing is over.
3         0x0   1      Strobed while occasion 2 is processed. Its end report waits
                       behind occasion 2's, and set 4 is armed meanwhile.
4         0x4   0      Strobed while the end reports of occasions 2 and 3 wait.
                       ``rpt_ready`` toggles from 2,000 cycles after the strobe, and a
                       set with mask 0xB that no strobe takes is armed before the end
                       report.
========  ====  =====  ==============================================================

It fails when an end report leaves before the event that it must follow:
occasion 0's before set 1 is armed and before occasion 1's strobe, occasion
1's before occasion 2's strobe, occasion 2's before the strobes of occasions
3 and 4, occasion 3's before occasion 4's strobe, and occasion 4's before
mask 0xB is armed. The run then sends the zero-work occasion with mask 0x5
(number 5, set 3 armed during its capture) and strobes the empty occasion 3
again as number 6, 143 cycles after number 5's last needed sample, 6 cycles
before number 5's end report leaves; its buffer is full at once. 1,249,785
cycles.

The run ``+test=end_mask_reset +seed=14`` sends the zero-work occasion with
mask 0xF (number 0, ``rpt_ready`` high, the next set armed during its
capture) and strobes the 0x8 occasion (number 1) 255 cycles after number 0's
last needed sample, 6 cycles before number 0's end report leaves.
``rpt_ready`` is held low from 2,000 cycles into number 1's capture, so its
end report waits. The first set of ``end_mask/after_reset`` is committed and
armed, the end report must stand on ``rpt_data`` with mask 0x8, and the core
is reset. The set fetched after the reset (0x9, ``rpt_ready`` random) and an
empty occasion strobed while it is processed follow. 1,439,505 cycles.

The specification bounds the end of a capture only by 320 cycles after the
last needed sample. The two strobe cycles, 143 for antennas 0 and 2 and 255
for all four in the testbench's round order, were found at the ports of
release 1.4 with single strobes, one run per cycle. Each of these strobes
follows a strobe in the cycle before it, which the run expects to be
ignored, so the run fails if the block takes a strobe one cycle earlier or
ignores the planned one. The empty occasion also fails the run if it is not
taken before the 0x5 occasion's end report leaves. Any report of the 0x8
occasion that left after the reset would fail the run as unexpected.

The sign-off command accepts at most twelve runs, and release 1.1's list
holds twelve. From release 1.4.1 the ``sidelobe``, ``masked_antenna`` and
``root_values`` cases share one run (``+test=sidelobe,masked_antenna,root_values
+seed=8``), which has the set-up that each had alone (``rpt_ready`` random,
the round order), and the two runs of the mask take the freed places. The
lists of releases 1.0 to 1.3 are unchanged.

=============================================  ===========================  =====================
Check                                          Release 1.3 (1.1's copy)     Release 1.4.1
=============================================  ===========================  =====================
``end_mask`` in Verilator                      fail, 6 errors               pass, 12.6 s
``end_mask_reset`` in Verilator                fail, 3 errors               pass, 14.8 s
Both runs on the routed netlist, four starts   not run                      pass, at most 490 s
each (run 38)                                                               and 565 s
Both runs in the four-state simulator          not run                      not run
Whole list in the sign-off command (run 38)    not run                      12 of 12 pass, 59 s
=============================================  ===========================  =====================

On release 1.3 the end reports with a nonzero mask are wrong, and so are
the two end reports that wait with ``rpt_ready`` low. The end reports with
mask 0 pass on both. ``make test-eco2-old-fails`` repeats the release 1.3
runs and fails unless each of them fails. The single run of release 1.4 had
given 9 errors on release 1.3, as the two runs give together.

Two copies of the release 1.4 testbench with a wrong strobe cycle for the
empty occasion after the 0x5 one were run once each. With 140 cycles both
strobes fall inside the capture, and the run fails on the missing end report
and the counters. With 160 the occasion is taken after the 0x5 occasion's end
report left, and the run fails on its timing check.

Seven deliberate bugs of the new logic, under ``tests/faults/eco2_*.patch``,
each give a release 1.4 copy that ``make test-eco2-mutants`` runs through
both runs. The unchanged copy must pass first, and the target fails unless
every bug is caught. Both it and ``make test-eco2-old-fails`` run in CI
(run 41). Each bug is caught by both runs (run 38):

==================================  ===================================================  ============  ==================
Bug                                 Change                                               ``end_mask``  ``end_mask_reset``
==================================  ===================================================  ============  ==================
``eco2_mask_reversed``              Mask bits in reversed order                          6 errors      1 error
``eco2_mask_bit3_stuck``            Bit 3 of the mask stuck at 0                         2 errors      3 errors
``eco2_mask_other_buffer``          Mask stored with the buffer not in process           8 errors      4 errors
``eco2_mask_armed``                 Armed mask instead of the stored one                 6 errors      2 errors
``eco2_mask_in_detection``          Mask also ORed into bits 51:48 of detection reports  2 errors      1 error
``eco2_mask_port_narrow``           Processor's mask port three bits wide                2 errors      3 errors
``eco2_mask_root_slot_wire``        Detector's mask input wired to the root slot         8 errors      4 errors
==================================  ===================================================  ============  ==================

Reset edges
-----------

From release 1.5 each reset synchronizer takes the pin at clock edges, and
the domain enters the reset at the third edge at which the pin is seen low
(see :doc:`interface`, *Resets*). The bench of release 1.5
(``eco/eco3_tests.patch``) records each pin at every rising edge of its
clock and checks the outputs against these edges:

* ``rpt_valid`` is 0 from just after the second ``core_clk`` edge of a core
  reset until the third edge after the release. Reports that ``rpt_valid``
  offers at the first two edges are checked as the right ones, and
  ``reset_core`` queues three end reports with ``rpt_ready`` low and resets
  the core with ``rpt_ready`` high: exactly two are handed over, and the
  third is lost.
* ``ring_out_frame`` and ``ring_out_data`` are 0 from the third ``ring_clk``
  edge of a ring reset, and a ring response that a reset cuts off is checked
  byte by byte up to that edge.
* A strobe that must fall inside a core reset comes at its third edge.

The ring cut test (``tests/ring_reset_cut_tb.sv``, ``make
test-ring-reset-cut``) runs the ring node of release 1.5 with its reset
synchronizer alone. It sends a 12-byte frame for another node and drops
``ring_rst_n`` for 4 cycles from the cycle of byte 1, 2 and so on up to byte
10, and requires the node to forward exactly the bytes up to the one that
arrived at the first edge that saw the pin low, each as it should be, and
the next frame whole. ``make test-ring-reset-cut-fails`` requires it to fail
on release 1.4, whose node forwards two bytes fewer.

On the bench of release 1.4 the old checks fail on release 1.5 only at these
edges (``reset_core`` on the ring output, ``end_mask_reset`` on
``rpt_valid``). The new checks fail on release 1.4's synchronizer and on one
with a third stage.

Zero-delay RTL simulation applies a reset to every register at the same
edge, so no bench run can show what release 1.4 does when the reset reaches
registers at different times. ``tests/reset_skew_tb.sv`` runs a copy of the
RTL in which ``tests/skew/ring_node_late_reset.patch`` lets the ring reset
reach ``ring_ack``, the upper half of the hold register (174 of its 349 bits)
and ``ring_out_frame`` 3 ns later than the node's other registers. It drops
``ring_rst_n`` 1 ns before the ``ring_clk`` edge at which the acknowledge
rises, commits nothing afterwards, and checks the set that the next
occasion's strobe takes against the old set, the new set and the reset
values. It then drops the reset 1 ns before an edge inside a forwarded frame
and checks every byte that leaves with ``ring_out_frame`` 1. ``make -f
tools/sim.mk test-reset-skew`` passes on release 1.5, which takes the new
set whole, and ``test-reset-skew-fails`` requires both cases to fail on
release 1.4. There the strobe takes a set with the new set's upper fields and
the reset values below them, ``THRESHOLD`` split between the two, and a
forwarded byte reads 00 instead of f1. Both run in CI.

Coverage and mutants
--------------------

The whole sign-off of run 19 (commit 9343913, ``make signoff`` from a clean
checkout) gave these coverage and mutant figures, the same as its bench and
mutant checks at commit e1655da had given:

==========================  ============  ==========
Figure                      Measured      Bar
==========================  ============  ==========
Lines                       99.6%         90%
Branches                    98.0%         90%
Mutants, all modules        30 of 30      26 of 30
Mutants, control logic      18 of 20      14 of 20
==========================  ============  ==========

In run 19 the bench check passed all ten runs in 45 s. At commit e1655da they took 43 s together against the
40 s that the command advises (the workload took 15 s of it on a loaded
machine, and 8 to 11 s alone). Mutant 109 (``prach_sequencer.sv`` line 215,
``root_prepare`` stuck at 1) is now caught by the workload run, whose count
rises to 186,536 cycles. Each mutant below was also applied by hand to a copy
of the RTL and run:

=============================  ===================  ===================
Mutant, check                  Design               Mutant
=============================  ===================  ===================
92, root unit's testbench      pass                 fail, 1,022 roots
92, the ten bench runs         pass                 pass
109, workload run              pass, 185,585        fail, 186,536
96, the ten bench runs         pass                 pass
=============================  ===================  ===================

Each mutant below of the release 1.1 boundary rule was applied by hand, one
at a time, to a copy of the patched RTL (``rtl/prach_detector.sv`` of the
ECO's source folder, as ``make eco-source`` writes it) and run through all
twelve runs of the list in Verilator. The unchanged copy, built the same way,
passes all twelve. Every mutant is caught, and only by the two boundary runs.
The other ten runs, ``sidelobe`` among them, pass on every mutant. The first
five are caught only by the cases ``boundary_five`` and ``sidelobe_near``,
and pass every check of ``boundary`` and ``boundary_b``. The table gives the
errors of each boundary run and the case that they fall in. A count of 31 is
the bench's limit, at which the run stops.

========  ==================================================  =======================  =======================
Line      Change                                              ``boundary`` run         ``boundary_b`` run
========  ==================================================  =======================  =======================
373       Tie to the first-bin peak: ``neighbourhood[5] >=    fail, 2 (all in          pass
          center_power`` becomes ``>``                        ``boundary_five``)
474       Rule from ``N_cs`` 4: ``cyclic_shift < 10'd5``      fail, 17 (all in         pass
          becomes ``10'd4``                                   ``boundary_five``)
474       Rule from ``N_cs`` 6: ``10'd5`` becomes ``10'd6``   fail, 12 (all in         pass
                                                              ``boundary_five``)
474       Upper window's edge not tested: ``&&                fail, 5 (all in          fail, 6 (all in
          first_faces`` removed                               ``boundary_five``)       ``sidelobe_near``)
497       Lower window's edge not tested: ``&&                fail, 6 (all in          pass
          last_faces`` removed from ``peak_faced``            ``boundary_five``)
471, 473  Wrap between windows 1 and 0 dropped: the           fail, 31 (in both        fail, 10 (7 in
          ``wrap_last`` and ``edge_first[0]`` terms           cases)                   ``boundary_b``, 3 in
          become ``1'b0``                                                              ``sidelobe_near``)
374       Wrong bin: ``neighbourhood[3] > center_power``      fail, 31 (in both        fail, 12 (9 in
          reads ``neighbourhood[2]``                          cases)                   ``boundary_b``, 3 in
                                                                                       ``sidelobe_near``)
373       Wrong bin: ``neighbourhood[5] >= center_power``     fail, 31 (in both        fail, 10 (7 in
          reads ``neighbourhood[6]``                          cases)                   ``boundary_b``, 3 in
                                                                                       ``sidelobe_near``)
========  ==================================================  =======================  =======================

Two control mutants of release 1.0 survive. Neither can change a port of the
block, and each stays listed:

* ``prach_correlator_root.sv`` line 129, the condition of the ``SCALE``
  step inverted. The root unit's ``phase_start`` then loads in every state
  but ``OFFSET``, so in the first ready cycle stream 2 lacks the last term of
  its sum. The sequencer copies the prepared parameters only in
  ``ROOT_START``, which it reaches at least one whole transform (1,362
  cycles or more) after it started the unit, while the unit is ready after
  113 cycles. A one-off probe in a copy of the testbench saw the earliest
  copy 2,529 cycles after the ready rise (in the ``root_values``,
  ``back_to_back`` and ``config_limits`` runs), when the value has long been
  correct again. The root unit's testbench
  catches this mutant. The sign-off's benches cannot, because they may not
  reach inside the design, and the command counts a hierarchical reference
  as a fault of the bench and simulates the mutants in a flattened netlist.
* ``prach_fir_queue.sv`` line 40, bit 4 of the fill count stuck at 0 in the
  decrement. The queue holds 12 entries, and no input can fill it beyond
  that. The sample port carries at most one sample a cycle and a CIC output
  needs 32 samples of its stream, so at most 11 CIC outputs arrive in any
  228 cycles, the most that the channel FIR's queued work can hold an entry
  (four 57-cycle jobs). The fill count therefore stays at 12 or less, which
  the queue's own assertion checks in every run, and its bit 4 is never 1.
  A one-off probe of the fill count in a copy of the testbench, with four
  channel-FIR jobs queued at once and then samples on every cycle, saw at
  most 7.

Known weaknesses
----------------

* Sidelobes five or more bins from a strong preamble are not removed (see the
  specification's detector).
* A preamble whose delay puts its peak on a window boundary spreads its main
  lobe over two windows. Release 1.0 can report it in both. This is fixed
  from release 1.1 by the boundary rule (see the specification's detector),
  which the ``boundary`` and ``boundary_b`` runs show against the model at
  ``N_cs`` 13, 26 and 46.
* The boundary rule also removes the sidelobe of occasion 0 of the
  ``sidelobe`` case, which lies in window 1's last bin facing window 0's peak.
  On release 1.1 the ``sidelobe`` run therefore shows only the bound at
  distance 3 and 4. The bound at distance 1 and 2 is shown by
  ``sidelobe_near`` in the ``boundary_b`` run instead.
* The boundary rule's start at ``N_cs`` 5 is shown at ``N_cs`` 4 and 5 alone.
  No run has ``N_cs`` 1 to 3 or 6 to 12, and the model's self-test alone shows
  the ``N_cs`` 2 profile of the specification.
* The mutant draw of the ECO level (``prach_eco1``) landed no mutant in the
  boundary rule's new registers. The eight mutants applied by hand (see
  *Coverage and mutants*) were run through the whole bench list in Verilator,
  but not in the four-state simulator or the sign-off command's mutant check.
  Only the two boundary runs catch them, and five of them only through the
  cases ``boundary_five`` and ``sidelobe_near``.
* The tie of the boundary rule is shown with two IFFT outputs saturated at
  (-32768, -32768) on one antenna. No run ties two facing bins at the
  profile's clamp of ``2**32 - 1``.
* With the two boundary runs the bench takes 45 s in the sign-off command
  (run 29) and 67 s run one at a time on a loaded machine, over the 40 s that
  the command advises.
* Counter wrap at 65536 and the occasion number's wrap at 64 are not tested.
* The sign-off runs start the RTL from zeros; random start states are left to
  the gate-level runs of the sign-off command.
* The pass lengths, root steps, detection time and decimator tail in the
  specification's schedule were read from the RTL's pipelines and confirmed
  by the workload run. The cycle check therefore holds the design to its
  documented schedule, not to a figure found independently of the RTL.
* Only the workload run checks a cycle count. The other runs are timed only
  by their own waits and the watchdog.
* The inverted ``SCALE`` condition is caught only by the root unit's
  testbench (``make test-root-unit``, in CI), not by the sign-off's benches.
* The DRC deck of the sign-off command runs on a fifth of the windows in each
  draw. Three draws were run on each released layout but release 1.4's,
  not every window.
* The Liberty models are compared with flat timing in the function mode at
  SS, TT and FF and in scan shift at SS and FF. No shift model is written at
  TT.
* The views of release 1.0 read -3.86 ps of shift hold at FF from
  ``smp_q[15]`` into ``u_ingress.sample_q[15]``, where the sign-off command
  reads +3.9 ps, because their scripts read the constraints before the
  parasitics and so counted the port budgets from a register 7 ps early of
  the mean (run 27). From release 1.1.1 the views read +2.6 ps there and
  +2.3 ps at ``rpt_ready``. The frozen flow's own stages still read their
  constraints first, and no check compares the register that the flow picked
  with the sign-off command's.
* The stand-alone SDC leave out the clock reconvergence credit that the
  block's own tree gives its port paths (up to 50 ps), so they read the ports
  more pessimistically than the project's constraints.
* The runs of the end report's mask hold the block to the two strobe cycles
  at which release 1.4 ends a zero-work capture. They were measured at the
  ports, not derived from the specification, which bounds them only by 320
  cycles.
* The end reports of the cases made before release 1.4 are checked against
  the mask that the testbench wrote, not against the model, whose expected
  reports hold 0 there. Only the cases of the mask compare the field with
  the model.
* From release 1.4.1 the occasions with work in ``end_mask`` use one antenna
  each. Four-antenna occasions with UEs and a nonzero mask are in the other
  cases, whose end reports every run checks, but not under the timing of
  ``end_mask``.
* ``end_mask_reset`` resets the core while the end report of the zero-work
  0x8 occasion waits, and checks that report on ``rpt_data``, not as it
  leaves. No run resets the core with detection reports of the occasion in
  the queue or while the other buffer waits for the engine.
* The mutant draw of release 1.4 (``prach_dense_eco2``, run 35) landed no
  mutant in the new logic. The seven deliberate bugs of *Occasion-end mask*
  run in Verilator through the two runs of the mask, not in the four-state
  simulator or the whole list.
* The release 1.4.1 list took 59 s in the sign-off command (run 38), against
  the 40 s that it advises.
* The routed netlist simulates at about a quarter of the synthesized
  netlist's rate (run 38), and the longest runs take about 10 minutes of the
  command's 20 on it. With the machine loaded twice over, ``workload`` on
  ``prach_dense`` took 19 minutes (run 37).
* The reset skew test checks the armed set through a hierarchical reference,
  not through an end report, because an occasion with a nonzero mask takes
  about 200,000 samples per antenna to capture. The bench's ring reset sweep
  would not see a torn set: it checks that an empty set arms.
* The reset skew test delays one split of the ring node's registers by one
  amount (3 ns, with the pin 1 ns before the edge). It shows the mechanism,
  not every split, and no test skews the core domain's reset.
* From release 1.5 the outputs are unknown at power-up up to the second
  edge of the first reset. The four-state reset test checks them from that
  edge on.
* The bench of release 1.5 checks a ring response cut by a reset byte by
  byte and the ring output from the third edge, but it accepts a cut frame
  that ends one byte early. Only the ring cut test, on the ring node and its
  synchronizer alone, requires the byte that arrives at the first edge of a
  ring reset to be forwarded.
* Every figure that passes through an SRAM rests on the macros' typical-only
  timing views and stated powers, and is an estimate.
