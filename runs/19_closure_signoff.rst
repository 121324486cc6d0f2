Whole sign-off after closure
============================

``make signoff SIGNOFF_FLAGS="--record -j 4" FLOW_THREADS=8`` ran in a fresh
clone of commit 9343913, with ``build`` a link to an empty folder. It rebuilt
synthesis, every layout stage and the GDS, ran ``signoff run
signoff/prach.toml --record -j 4`` in both modes at SS, TT and FF, then the
project's own checks, each also once on a bad input. It took 102 minutes and
exited 0. In the same clone ``make drc-seeds DRC_CORES=4`` ran the deck's
DRC on two more draws of windows, and ``make handoff`` and ``make
view-check`` wrote and checked the hand-off views. The commits after 9343913
change documents and run records only.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1187 s
   PASS  clocks       13 of 13 items passed, 2549 s
   PASS  ir           2 of 2 items passed, 3536 s
   OPEN  drc          3 of 4 items passed, 5351 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (84.88, 131.53) in prach ...
           note: the deck ran on 114 of the die's 567 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5764 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN prach (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is the same as run 16's. The only open item is M4.S.2 at the SRAM
pins, the ``tool:`` row of ``signoff/pending``. The goal on the die area,
new in the limits, passes at 53,740.6 um2.

=============================  ============================  ============================
Figure                         Run 16                        Run 19
=============================  ============================  ============================
Setup, func, SS / TT / FF      +24.0 / +153.3 / +205.3 ps    +24.0 / +153.3 / +205.3 ps
Hold, func, SS / TT / FF       +38.7 / +22.9 / +13.9 ps      +38.7 / +22.9 / +13.9 ps
Setup, shift, SS / TT / FF     +3410.8 / +3595.4 / +3697.1   +3410.8 / +3595.4 / +3697.1
Hold, shift, SS / TT / FF      +12.3 / +12.9 / +1.3 ps       +24.7 / +16.7 / +3.9 ps
Insertion delay, SS            342.6 ps (373.5 late)         342.6 ps (373.5 late)
Skew, SS / FF                  31.3 / 24.3 ps                31.3 / 24.3 ps
SRAM offsets, SS / FF          75.1-84.8 / 60.2-62.2 ps      75.0-84.8 / 60.1-62.2 ps
Loops at SS (profile, CIC)     not timed                     +49.3 / +35.6 ps
Hold buffers                   5.95%                         5.99%
SLVT share                     3.99%                         3.99%
Standard cells, area           106,792, 15,554.6 um2         106,871, 15,561.5 um2
Static drop, VDD / VSS         1.88% / 1.52%                 1.88% / 1.52%
Power at TT, workload          89.4 mW                       89.4 mW
Coverage, lines / branches     99.6% / 98.0%                 99.6% / 98.0%
Mutants, all / control         30 of 30 / 17 of 20           30 of 30 / 18 of 20
M4.S.2 judged markers          102                           102
=============================  ============================  ============================

The shift ECO's new margin (run 18) moved shift hold only. The worst shift
hold at FF is now ``smp_q[15]`` into ``u_ingress.sample_q[15]``, a port path
that keeps the 3 ps margin. The control mutant of ``root_prepare`` is now
caught by the workload's cycle check.

Own checks
----------

Every own check passed and caught its bad input: ``check_clocks.py``,
``check_cells.py`` (hold buffers 5.99%, SLVT 3.99%, starting utilization
55.93%), the scan shift through all 16 chains, ``check_macro_pins.py``,
``check_loops.py``, ``macro_pin_windows.py`` and the four-state reset test.

DRC windows
-----------

=======  ===============  ==========================  ================
Draw     Judged markers   Connected pins held whole    Of them marked
=======  ===============  ==========================  ================
default  102              85                          85
seed 2   134              138                         138
seed 3   16               27                          27
=======  ===============  ==========================  ================

Hand-off views
--------------

``make handoff`` wrote the 17 files of the manifest. Each stand-alone SDC
read back with the project's port slacks (largest difference 0.24 ps, shift
at SS), and ``make view-check`` found the largest difference between a model
and flat timing at -0.71 ps (ring out, setup at SS, the model on the
pessimistic side), as in run 17.

Unmet or unchecked
------------------

* M4.S.2 stays open as a ``tool:`` row; the verdict is SIGNOFF OPEN.
* Two control mutants survive the top-level bench: the ``SCALE`` step of
  the root unit, which changes no port and which ``make test-root-unit``
  catches, and bit 4 of the FIR queue's fill count, which cannot be 1
  (``doc/verification.rst``, *Coverage and mutants*).
* The deck checks a fifth of the die's windows in each draw. Three draws
  were run, not all windows.
* Figures that touch the SRAMs rest on their typical-only views and are
  estimates.
