Scan enable slew of the ECO's new registers
===========================================

In run 25 the ECO level failed ``electrical``: 39 scan enable pins read
445.7 ps of slew at SS against the 320 ps limit, in the function mode and in
scan shift alike.

.. code-block:: text

   fail slew/func/SS: 39 pins over; worst u_detector.edge_first[6]$_SDFFE_PP0P_/SE 0.4457 ns (at most 0.32)

Cause
-----

The stitch of ``flow/eco1_netlist.tcl`` puts each new register on the scan
enable net of its nearest chain flip-flop. Several of them landed on one net
of the released scan enable tree, driven by an ``INVx2`` that the release 1.0
repair had sized for fewer loads. On the sign-off command's extraction that
net carried 38 loads and 55 fF.

``flow/eco1_repair.tcl`` ran ``repair_design`` under the function
constraints, where ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. The timer propagates no slew on a constant net, so the repair saw
none of the scan enable nets. The frozen flow's routed repair
(``flow/eco.tcl``) frees both pins for its ``repair_design``, and the ECO's
repair did not.

Fix
---

The ECO repair now frees ``test_mode`` and ``scan_en`` around
``repair_design``, as the frozen flow does. The released cells and the
untouched nets stay held, so the repair may buffer a touched net but not
resize its released driver. After the last extraction it sets the test pins
as in the function mode, then as in scan shift, and writes
``reports/eco1_electrical.rpt``: the worst slew on every net that the change
or its repair touched, and every slew, capacitance and fanout violation on
one of them.

The layout was rebuilt from the ``eco`` stage on (``make eco-layout eco-gds
FLOW_THREADS=8`` at commit 5866427), and checked with ``signoff run
signoff/prach_eco1.toml --only electrical,timing --out
build/signoff_eco_check``:

.. code-block:: text

   eco repair: func mode, worst slew on the changed nets 229.9 ps at eco1_cell_240/B1, 0 violations
   eco repair: shift mode, worst slew on the changed nets 229.9 ps at eco1_cell_240/B1, 0 violations

   FAIL  electrical   13 of 15 items passed, 495 s
           fail pending/slew/func/SS: nothing fails under the pending row prach_eco1:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row prach_eco1:electrical:slew/shift/SS: remove the row
   PASS  slack        45 of 45 items passed, 497 s
   figures: period_ns=0.8138 setup_slack_ns=0.022999 hold_slack_ns=0.003832 ...

The only failures were the two pending rows, which were then removed. The
worst slew left at SS is 277.7 ps at ``load_slew19281/A``, on a scan input
net of release 1.0 that the ECO did not touch. With the test pins freed in
the timer on the command's extraction and parasitics, the worst of the 1,697
scan enable pins in the detector reads 252.1 ps
(``u_detector.edge_first[49]``).

======================================  ===================  ====================
Figure                                  Run 25               This run
======================================  ===================  ====================
Slew at the new registers' SE pins, SS  445.7 ps, 39 over    252.1 ps, none over
Slew buffers of the ECO repair          1                    2 (and 1 new cell
                                                             resized)
Hold buffers of the ECO repair          62                   62
Setup, func, SS (sign-off)              +23.0 ps             +23.0 ps
Hold, worst (sign-off, shift FF)        +3.8 ps              +3.8 ps
Cells added, removed (frozen)           560, 1               561, 1
Cells resized, moved (frozen)           0, 0                 0, 0
Nets rerouted (frozen)                  908                  911
======================================  ===================  ====================

The ``[frozen]`` figures come from ``signoff run signoff/prach_eco1.toml
--only frozen --out build/signoff_frozen`` on the rebuilt layout.

Frozen table
------------

The ``[frozen]`` table of ``signoff/prach_eco1.toml`` now also keeps
``placement`` (no released cell moved or removed) and ``clock_tree`` (the
tree's cells, places and sinks). Without exceptions the check failed on
exactly what the ECO intends:

.. code-block:: text

   fail placement: 1 changes: _147913_ (removed)
   fail clock_tree: 71 changes: u_detector.bin_next_greater$_SDFF_PP0_ (added), ... and 66 more

The command takes one ``except`` list and one reason for the whole table. The
list names the AO32 gate ``_147913_``, whose only load was the old input of
``u_detector.candidate_side_clear``, and the 71 new registers, which are new
sinks on leaf nets of the released tree. With it the check passes all seven
items (``frozen.except allows 1 changes`` and ``71 changes``).

Bounds
------

The goals of run 22 still hold without change. The repair adds at most two
buffers a new register, and added 64 for 71 registers, so ``cells_added`` is
561 of the 650 that the derivation allows (497 cells of the change and at
most 142 of repair). The rerouted nets are the 747 that the change touched,
two for each of the 64 repair cells (128) and 36 that legalization of the
repair's cells moved, 911 of the 1,000 allowed. Neither bound was raised.

Not checked here: the whole sign-off of the rebuilt layout, which is run 29.
