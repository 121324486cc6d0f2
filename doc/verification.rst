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
sign-off command runs the twelve below in the simulator that it uses, and
each also passes in the project's four-state simulator with the release 1.1
detector.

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
``boundary``        The boundary rule at ``N_cs`` 13 and 46, ``rpt_ready`` high:
                    preambles whose delay steps by a quarter sample across
                    window boundaries, the wrap between windows 1 and 0 among
                    them, and two preambles at facing edge bins
``boundary_b``      The boundary rule at ``N_cs`` 26 with ``rpt_ready`` toggling:
                    the same steps, two preambles at facing edge bins and two
                    preambles two bins apart
==================  ==============================================================

The ``scaling`` and ``config_limits`` cases (saturation with and without
``SCALE``, S3; ``ROOT_COUNT`` 0 and over 16, mask 0, ``CYCLIC_SHIFT`` over
839, roots 0 and 839) pass as runs of their own but are not in the sign-off
list, to keep its runs short.

Each boundary run sends one occasion of a case folder per ``N_cs`` on one
antenna, so that it stays short. Without the boundary rule the model sends
13 and 6 detection reports more, and the two runs fail on the release 1.0
detector, whose reports match that listing as far as each run received them
(27 and 15 reports, among them the end report of occasion 0 with a count of
14 for 9). The release 1.1 detector passes all twelve runs. Run one at a time
in Verilator on a shared machine, the twelve took 56 s together, of which the
boundary runs took 4.3 s and 2.2 s. The ten runs of release 1.0 took 47 s on
the same machine. Both totals exceed the 40 s that the sign-off command
advises. The sign-off command's bench check passed all twelve runs on the
ECO level (run 25).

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

Two control mutants survive. Neither can change a port of the block, and
each stays listed:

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
  distance 3 and 4 on its own, and no longer the bound at distance 1 and 2.
* The boundary rule applies from ``N_cs`` 5, because with windows of four bins
  or fewer the sidelobe rule could remove the kept peak. The model's self-test
  shows the ``N_cs`` 2 case, but no testbench run has ``N_cs`` from 1 to 12,
  so the RTL's bound at 5 is shown by no run.
* The mutant draw of the ECO level (``prach_eco1``) landed no mutant in the
  boundary rule's new registers, so the mutant figures say nothing about the
  boundary runs' strength. The boundary runs fail on the release 1.0 detector
  (run 21).
* With the two boundary runs the bench takes about 56 s run one at a time on a
  loaded machine, over the 40 s that the sign-off command advises.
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
  draw. Three draws were run on the released layout, not every window.
* The Liberty models are compared with flat timing in the function mode at
  SS, TT and FF and in scan shift at SS and FF. No shift model is written at
  TT.
* Flat timing of the routed netlist with the stand-alone shift SDC at FF reads
  -3.86 ps of hold from ``smp_q[15]`` into ``u_ingress.sample_q[15]`` on the
  release 1.0 layout, and the FF shift model reads the same, where the
  sign-off command reads +3.9 ps (run 19). The gap of 7.8 ps was not traced.
  A chip that times scan shift through the FF shift model sees this path
  fail.
* The stand-alone SDC leave out the clock reconvergence credit that the
  block's own tree gives its port paths (up to 50 ps), so they read the ports
  more pessimistically than the project's constraints.
* Every figure that passes through an SRAM rests on the macros' typical-only
  timing views and stated powers, and is an estimate.
