First whole sign-off
====================

``signoff run signoff/prach.toml`` on the final layout of commit 7f6b18e
(routed, filled and merged into a GDS) ran every check in both modes at SS,
TT and FF in 45 minutes:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 612 s
           fail slew/func/SS: 4 pins over; worst _123786_/A1 0.495 ns (at most 0.32), _123787_/A1 0.4871 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst _123786_/A1 0.3222 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 615 s
   FAIL  ir           1 of 2 items passed, 2150 s
           fail drop/VDD: 3.3771 % (at most 3), 23.6 mV at clock_pad_2398852 (259.551, 83.97)
   FAIL  drc          3 of 5 items passed, 2488 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (84.88, 131.10) in prach ...
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (16.18, 121.63) in prach ...
   PASS  mutants      2 of 2 items passed, 2690 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL prach (not signed off): 25 passed; failed: ir, drc, electrical, record;
     not applicable: frozen, antenna, rebuilt, levels, faults

Every functional, logic and timing check passed: lock, design, bench,
coverage, mutants, gatesim, size, structure, crossings, equiv, rtl,
placement, macros, grid, routing, lvs, parasitics, corners, slack, clocks,
sdc, constrained, exceptions, power and goals. The misses are listed in
``signoff/pending``.

=========================  ============  ===========
Mode, corner               Setup (ps)    Hold (ps)
=========================  ============  ===========
func, SS                   +27.1         +34.5
func, TT                   +142.9        +21.9
func, FF                   +202.0        +7.5
shift, SS                  +3291.5       +32.3
shift, TT                  +3521.3       +19.1
shift, FF                  +3650.0       +4.3
=========================  ============  ===========

TNS is 0 in every mode and corner. Other figures of the run: 108,290 placed
cells (85,765 synthesized), 15,643 um2 of standard cells, 61.7% utilization
after routing, 0 router markers, 757,823 um of signal wire, 88.8 mW at TT on
the workload (62.5 mW of it the macros' stated powers), and a static drop of
3.38% on VDD.

The slew miss is on the net that inverts ``test_mode`` for the select pins of
the two clock multiplexers, which both modes hold constant; it needs a buffer
tree of its own. The DRC markers lie at the capture macros' M4 pin edges,
which the router's own check does not see, and were not investigated in this
run. The drop is highest at the east edge's port buffers, farthest from the
stated feed points. The record check fails because ``runs/signoff.csv`` does
not exist yet. The routed netlist was also proved equal to the RTL by the
project's equivalence run (``make equiv-final``).
