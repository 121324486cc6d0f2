Verification
============

The block is verified against the reference model at its ports. The
self-checking testbench (``tb/prach_tb.sv``) was written from this
specification and :doc:`interface` by an engineer who did not write the RTL.
It builds every input sample from a case folder with integer arithmetic,
configures the block over the ring, and compares each report bit for bit
with the model's expected reports. The model (``model/prach_model.py``) was
written from the specification alone and generates the expected reports of
every case (``model/generate_cases.py``, files under ``tests/cases/``).

Testbench runs
--------------

Each run is selected by ``+test=NAME``. The sign-off command runs the ten
below in the simulator that it uses, and each also passes in the project's
four-state simulator.

==================  ==============================================================
Run                 What it shows
==================  ==============================================================
``workload``        One occasion, four antennas, 16 roots at the nominal sample
                    rate; prints ``FIGURE occasion_cycles`` and
                    ``FIGURE points_per_cycle``; gives the activity for power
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
==================  ==============================================================

The ``scaling`` and ``config_limits`` cases (saturation with and without
``SCALE``, S3; ``ROOT_COUNT`` 0 and over 16, mask 0, ``CYCLIC_SHIFT`` over
839, roots 0 and 839) pass as runs of their own but are not in the sign-off
list, to keep its ten runs under 40 seconds.

Own tests
---------

===============================  ================================================
Test                             What it shows
===============================  ================================================
``tests/ring_pair_tb.sv``        Two blocks in series addressed by hop count (S4)
``tests/reset_x_tb.sv``          No unknown control output after minimum-length
                                 resets, in four states (R5)
``scripts/scan_shift.py``        A shift through every one of the 16 chains
``scripts/check_clocks.py``      Insertion delay, skew and scheduled offsets
``scripts/check_cells.py``       Hold-buffer share, SLVT share, utilization
``scripts/check_placed.py``      Floorplan and scan targets of the placed design
``scripts/check_macro_pins.py``  Every M4.S.2 marker of the sign-off deck lies
                                 at an SRAM pin beside the end of a supply
                                 stripe, where no wire can meet the rule
``model/test_model.py``          The model's own checks (root spectrum,
                                 transforms, a planted preamble)
===============================  ================================================

Each of these fails on a bad input (a deliberate-bug patch under
``tests/faults/`` or a bad input made on the fly by its make target).

Coverage and mutants
--------------------

The sign-off command's coverage and mutant checks at commit 31b9d01 gave:

==========================  ============  ==========
Figure                      Measured      Bar
==========================  ============  ==========
Lines                       99.6%         90%
Branches                    98.0%         90%
Mutants, all modules        30 of 30      26 of 30
Mutants, control logic      17 of 20      14 of 20
==========================  ============  ==========

Three control mutants survive, and each stays listed:

* ``prach_correlator_root.sv`` line 129, the condition of the ``SCALE``
  step inverted. It leaves a wrong phase for stream 2 only in the first cycle
  in which the root parameters are ready, and the sequencer takes them
  thousands of cycles later, so no port changes.
* ``prach_fir_queue.sv`` line 40, bit 4 of the fill count stuck at 0. The
  queue holds 12 entries, so that bit is never 1.
* ``prach_sequencer.sv`` line 215, ``root_prepare`` stuck at 1. The root unit
  then restarts continuously and each root waits up to 113 cycles more, which
  moves ``occasion_cycles`` from 185,585 to 186,536; the specification sets
  no tighter bound than 480,000 that a test could hold.

Known weaknesses
----------------

* Sidelobes five or more bins from a strong preamble are not removed (see the
  specification's detector).
* A preamble whose delay puts its peak on a window boundary spreads its main
  lobe over two windows and can be reported in both.
* Counter wrap at 65536 and the occasion number's wrap at 64 are not tested.
* The sign-off runs start the RTL from zeros; random start states are left to
  the gate-level runs of the sign-off command.
