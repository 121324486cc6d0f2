Release 1.0
===========

Release 1.0 is the design of commit 9343913, the commit of the whole
sign-off that ended closure (run 19). In one fresh clone of that commit,
three commands ran one after the other:

=================================================  ========  ==========================================
Command                                            Time      Verdict
=================================================  ========  ==========================================
``make signoff SIGNOFF_FLAGS="--record -j 4"``     102 min   SIGNOFF OPEN, 27 passed, open: drc (run 19)
``make handoff`` then ``make view-check``          2 min     17 views written, manifest complete;
                                                             models within 0.71 ps of flat timing
``signoff run signoff/prach.toml --release -j 4``  94 min    SIGNOFF FAIL, 28 passed, failed: drc
=================================================  ========  ==========================================

``make drc-seeds`` ran in the same clone between the first and the third
(42 minutes). The commits after 9343913 change documents and run records
only, so every build input of the release is that commit's.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5325 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (84.88, 131.53) in prach ...
           note: the deck ran on 114 of the die's 567 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5654 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL prach (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the one ``tool:`` row of
``signoff/pending``, M4.S.2 at the SRAM pins, fails the release run where it
left run 19 OPEN. Every other check passed, and the record check found the
figures within 2% of ``runs/signoff.csv``. The block is released as it
stands and is not signed off. The item, its counts in three draws of
windows and how the chip's DRC should judge it are in runs 18 and 19 and in
the integration notes.

The hand-off views (``build/handoff/MANIFEST.tsv``) of this clone:

.. code-block:: text

   prach.gds  prach.odb  prach.def  prach.lef  prach.v  prach.spef  clock_offsets.rst
   prach_SS.lib  prach_TT.lib  prach_FF.lib
   prach_func_SS.sdc  prach_func_TT.sdc  prach_func_FF.sdc
   prach_shift_SS.sdc  prach_shift_TT.sdc  prach_shift_FF.sdc
   view_compare: largest difference -0.71 ps, Ring out (ring_out_*) setup at SS (positive: the model reads better)
   view_compare: PASS, no interface reads more than 5 ps better through the model

Not run or not checked at release: the DRC deck on the windows that no draw
held (three draws of 114 of 567 windows were run), the TT timing model
against flat timing, a shift-mode timing model, and any chip-level use of the
views.
