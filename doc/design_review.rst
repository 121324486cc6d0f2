Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each finding below
gives the failing case, its severity, the fix that the specification now
carries (or the reason for none), and the testbench run or flow run that
covers it. Testbench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last IFFT pass writes bins ``q*256 + rev4(j)``. Updating a profile
       word one bin at a time costs a read and a write per bin, 2,048 cycles
       a pass instead of 512, or 268,700 cycles an occasion at P = 4 against
       a budget of 240,000.
     - serious
     - Pass 5 reads ``prod_mem`` words j, j+64, j+128 and j+192 together, so
       its 16 outputs form 4 whole profile words, each read and written once.
       No same-word forwarding on the one-cycle add path.
     - ``workload`` (``FIGURE occasion_cycles`` against the budget); the
       combiner's assertion that no profile word is accessed twice within
       the read-modify-write latency.
   * - R2
     - Occasion n+1's strobe can come 119,000 cycles after n's last sample,
       while n is in root 9 of 16. A single configuration snapshot would
       give n's later roots the roots and thresholds of n+1.
     - serious
     - Capture fields apply at the strobe; engine fields travel with the
       captured buffer until its last report.
     - ``back_to_back``: occasions with different roots, thresholds and NCO
       words, each checked against its own configuration.
   * - R3
     - A strobe between two frames of a multi-frame update takes new roots
       with the old cyclic shift. A core reset alone leaves the core on
       defaults while the ring holds the DU's set.
     - serious
     - Staging copy, commit, pending set fetched by the core through a
       request and acknowledge pair into an armed copy, which each accepted
       strobe takes whole. After a core reset the core fetches the pending
       set and ignores strobes until it has it.
     - ``back_to_back`` (a multi-frame update with the strobe between two
       frames and the commit after it); ``reset_core``.
   * - R4
     - With ``rpt_ready`` low for two occasions the engine would keep buffer
       A while strobe n+2 refills it, and n's last roots would use n+2's
       samples. Early or repeated strobes reach the same point.
     - serious
     - A strobe during a capture is ignored, an occasion that finds no free
       buffer is dropped, and a full report queue drops and counts reports
       without stalling the engine. Each is flagged in the next report and
       counted in a register.
     - ``ready_low`` (three occasions, an early and a repeated strobe).
   * - R5
     - A register behind a clock gate whose enable is 0 during reset never
       sees its synchronous reset, so ``rpt_valid`` can leave reset at 1 (X
       in a four-state simulation).
     - serious
     - Every clock-gate wrapper ORs the synchronized reset into its enable;
       ``rpt_valid`` is 0 in reset; the minimum reset length counts these
       edges.
     - ``reset_core`` and ``reset_sweep``; sign-off's gate-level runs from
       random start states; the four-state reset test
       (``tests/reset_x_tb.sv``).
   * - R6
     - A registered ``rpt_ready`` reaches the output stage one cycle late, so
       with ready held high every report is taken twice.
     - serious
     - ``rpt_ready`` is the one data input without a port register and
       drives the output stage's load enable directly.
     - ``report_once`` (ready high, toggling every cycle and random) and
       ``random_order``; placed timing of ``rpt_ready`` against its 360 ps
       budget.
   * - R7
     - Under a hand-built trunk the tree builder does not balance gated
       branches (84 ps of skew with 72 gates seen on this kit), over the
       80 ps limit.
     - serious
     - A post-tree step measures each gated subtree and pads the early ones;
       skew is planned at 60 ps or less.
     - The skew script on the clock-tree and routed databases at SS and FF.
   * - R8
     - An offset made of buffers shrinks to about 0.57 at the fast corner,
       so one value cannot be met within 15 ps at both corners, and a 60 ps
       SRAM offset leaves 0 to 10 ps of hold at FF.
     - serious
     - SRAM offsets are scheduled at 80 to 85 ps at SS, and the schedule
       states each offset at each corner.
     - The offset script at SS and FF on the routed database; hold at FF in
       sign-off.
   * - R9
     - In ``func`` each ``scan_out`` would be driven by a chain's last
       flip-flop with no output delay, which fails the constrained check.
     - minor
     - Each ``scan_out`` leaves through an AND with ``scan_en``.
     - ``signoff run --early`` and the flow's unconstrained-endpoint check in
       both modes.
   * - R10
     - ``core_clk`` at the south edge in the middle of the channel lands in
       front of ``prod_mem``, with no room for the port buffer, the test
       clock multiplexer and the first trunk buffer.
     - minor
     - ``prod_mem`` stands at the north edge of the channel.
     - The floorplan check in CI (pin sides, macro places).
   * - R11
     - Two stacked 84 um macros with halos need a core 172 um high, which is
       at least 5,450 um2 of standard cells.
     - minor
     - The plan states the minimum and a fallback row along the south edge.
     - The first placed floorplan's record in ``runs/``, with the measured
       cell area.
   * - R12
     - Registering only the two selected samples re-reads each capture word
       four times, so a pass takes 640 cycles instead of 512.
     - minor
     - The whole word from the one selected macro is registered, then the
       samples are selected.
     - ``workload`` cycle figure; placed timing of the capture read path.
   * - R13
     - With ping-pong profiles, root r's first antenna adds onto root r-2's
       finished profile, or unknown data after reset.
     - minor
     - The first enabled antenna of each root writes without reading.
     - ``back_to_back`` and ``masked_antenna`` against the model.
   * - R14
     - The plan called the shipped ``fakeram7_256x256`` model an empty stub;
       the ``.v`` is a full model that ORs writes, and only the ``.sv`` is
       the stub.
     - minor
     - The project writes its own models of all three macros.
     - Every testbench run uses them; sign-off's macros check.
   * - R15
     - The limits' planned size of 100,000 cells lets sign-off accept up to
       150,000.
     - minor
     - None. The count is an estimate, not a target. P is still chosen to
       come nearest 50,000 instances and the count is recorded.
     - The first synthesis record in ``runs/``.

Second review
-------------

A second reading of the plan against the requirements found six more cases.
Each was turned into a test and settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A third occasion reuses buffer 0 with antenna 0 masked. The mask was
       a capture field only, so the engine would transform antenna 0's
       leftover spectrum, and if it skipped antenna 0, antenna 1 would add
       onto the profile of the root two before.
     - serious
     - The mask travels with the engine fields, the engine skips masked
       antennas, and the first enabled antenna of each root writes without
       reading.
     - ``masked_antenna`` case (masks 0x3, 0x3, 0x2).
   * - S2
     - One strong preamble 0 at zero delay puts a sidelobe 13.6 dB down into
       bin 1023, the window of preamble 1, which then clears any threshold
       low enough for weak preambles.
     - serious
     - A window's peak within two bins of a bin with more than four times
       its power is not reported (the specification's detector).
     - ``sidelobe`` case; the model shows that it would be reported without
       the rule. From release 1.1, where the boundary rule removes that
       sidelobe, ``sidelobe_near`` shows the bound at one and two bins.
   * - S3
     - No scaling rule for the 16-bit transforms: unscaled, a preamble of
       amplitude 1,500 overflows the FFT; at a quarter per pass a weak
       preamble drowns in rounding; block exponents would weight antennas
       differently in the combiner.
     - serious
     - Every pass halves by default and ``SCALE`` adds a halving per pass,
       one schedule for all antennas, so their powers add aligned; a clamp
       sets the occasion's saturation flag (report bit 58). Block exponents
       were not taken, because the front end's gain control fixes the input
       level and a common schedule needs no alignment.
     - ``scaling`` case (saturation with and without ``SCALE``, and a weak
       preamble).
   * - S4
     - Two copies of the block on one ring cannot be addressed apart, since
       a node would compare the frame's address with a constant.
     - serious
     - Nodes are addressed by position: byte 0 of a frame is a hop count,
       decremented by each node; the node that receives 0 executes.
     - The ring-pair test (``tests/ring_pair_tb.sv``, two blocks in series).
   * - S5
     - The decimators run freely, so a strobe between two streams' group
       boundaries captures one stream a decimated sample later than
       another, and the delay moves with the time since reset.
     - serious
     - An accepted strobe restarts every stream's decimation counters at its
       first sample from the strobe on.
     - ``random_order`` with different sample counts per stream before the
       strobe.
   * - S6
     - A short core reset could let the core's request fall and rise between
       two ``ring_clk`` edges, so the ring node never sees it low and the
       core takes an old acknowledge.
     - serious
     - The core raises its request only after it has seen the acknowledge
       low, so the handshake is cleared by the protocol, not by the reset's
       length.
     - ``reset_sweep``, which sweeps minimum-length core and ring resets
       across every cycle of a transfer.

Changes made during design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan fetched the pending set at each accepted strobe. The NCO words
       and the decimator restart must apply to the strobe's own sample, but
       the fetch takes 5 to 10 ``ring_clk`` cycles, so the first samples of
       every occasion would be mixed with the old words at a phase that
       depends on the clocks' relation.
     - serious
     - The core fetches the pending set after each commit and after reset
       into an armed copy, and each accepted strobe takes the armed copy in
       its own cycle. A commit is armed within 20 ``ring_clk`` cycles.
     - ``back_to_back``; every case's bit-exact comparison with the model.
   * - C2
     - The shift ECO padded every shift hold path to 3 ps on the router's
       extraction. The configuration crossing from ``u_ring_node.ring_set``
       to ``u_config_sync.armed`` launches through the ring branch of
       ``scan_clk`` 67 ps before its capture, and sign-off read +1.3 ps at FF
       (run 16).
     - minor
     - Launching registers and scan links are padded to 8 ps. Port paths keep
       3 ps, because their capture pins are functional inputs (padding
       ``rpt_ready`` cost 25 ps of setup at SS in a trial, run 18).
     - ``signoff run --only slack`` in run 18 (+3.9 ps, worst now a port path)
       and the whole sign-off of run 19.
   * - C3
     - The requirements ask for scheduled skew on loop register groups where
       a loop needs it. The profile add and the CIC integrator add were
       never timed by name on the routed layout.
     - minor
     - No offset: both keep over 10 ps of setup at SS (+49.3 and +35.6 ps).
       ``constraints/clock_offsets.rst`` states the paths and the decision.
     - ``scripts/check_loops.py`` in the own checks of ``make signoff``,
       which fails under 10 ps at SS.
   * - C4
     - The sign-off deck flags M4.S.2 at 24 nm gaps between SRAM signal pins
       and the end of the macros' M4 supply stripes, in a fifth of the
       windows. It was not shown that no connected pin can meet the rule.
     - minor
     - None in the layout: in three draws of windows every connected pin of
       that kind held whole by a window carries a marker (85, 138 and 27),
       so the rule cannot be met with the kit's abstracts. The item stays a
       ``tool:`` row.
     - ``scripts/macro_pin_windows.py`` and ``make drc-seeds`` (run 18).

Review of the boundary rule
---------------------------

The detector's boundary rule of release 1.1 (see :doc:`specification`,
*Detector*) changes the architecture, so its draft was read against the
requirements and the specification alone, with concrete profiles worked
through the formulas. The draft applied the rule at every ``CYCLIC_SHIFT``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - At ``N`` 2 (window 1 is bins 1022 and 1023, window 0 bins 0 and 1,
       bin 2 in no window) with ``P[1023] = 100``, ``P[0] = 110`` and
       ``P[2] = 500``, window 0 fails the sidelobe rule and the draft removed
       window 1, so the preamble was lost. The same holds at ``N`` 1, 3 and
       4, whose windows hold four bins or fewer.
     - serious
     - The rule applies for ``N`` of 5 and above, where the four bins beside
       the kept peak lie in the two windows and cannot fail it.
     - ``model/test_model.py`` (the ``N`` 2 profile keeps release 1.0's
       reports, and fails with the rule at every ``N``), and
       ``boundary_five`` (facing edge peaks at ``N`` 4 and 5).
   * - B2
     - At ``N`` 1, windows 0, 1 and 2 are the single bins 0, 1023 and 1022.
       With powers 120, 110 and 100 the draft removed window 2 in favour of
       window 1, which it removed in favour of window 0.
     - minor
     - Covered by the fix of B1: no window of one bin takes the rule.
     - As B1.
   * - B3
     - "Applied on top of the sidelobe rule and the threshold" could mean
       that the rule acts only among peaks that passed those rules. The two
       readings differ at ``N`` 1 to 4.
     - minor
     - The specification says that the rule looks only at where the two
       peaks lie and at the two facing powers.
     - ``boundary`` and ``boundary_b``; with B1's fix the readings agree.
   * - B4
     - The draft named a boundary between window 0 and window ``W - 1``. For
       every ``N`` window ``W - 1`` starts at least two bins above window 0's
       end, because 839 is prime.
     - note
     - The specification states that these windows never meet. The detector
       handles them as any other pair, so nothing changes in the RTL.
     - ``model/test_model.py`` (63, 31 and 17 boundaries at ``N`` 13, 26
       and 46).
   * - B5
     - W = 1 holds for ``N`` 0 and for 420 to 839, not for ``N`` 0 alone.
     - note
     - Stated in the specification. A single window has no boundary.
     - ``model/test_model.py`` (one window).
   * - B6
     - Profile bins clamped at ``2**32 - 1`` are equal, so the rule keeps the
       last-bin peak, and the profile's clamp does not set bit 58.
     - note
     - None in the rule. The specification states that only ``sat16`` clamps
       set bit 58.
     - ``scaling`` (a run of its own, outside the sign-off list) for bit 58,
       and ``boundary_five`` for a tie of two saturated facing bins.
   * - B7
     - Two preambles 1.5 samples apart in delay can give facing edge peaks and
       one report, while "two or more bins apart" read as delays promised two.
     - minor
     - The specification gives the distances between peak bins and says so.
     - ``boundary_b`` (two preambles two bins apart, both reported).
   * - B8
     - The occasion-end report's count was described as detections; a peak
       that the rule removes is no detection report.
     - note
     - The interface says that the count is of detection reports and that a
       removed peak is not counted.
     - ``boundary`` (end report counts compared with the model).

The boundary runs fail on the release 1.0 detector and pass on release 1.1
(run 21).

Review of the derivative's plan
-------------------------------

The derivative ``prach_dense`` (release 1.2) changes the floorplan, so its
plan (:doc:`derivative`) was read against the requirements and the
specification alone, with the kit's LEF and Liberty, and its budgets were
recomputed. The review found seven faults. D1 was not adopted, because the
trial layout that the plan cites shows the case it fears does not arise; the
others changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The combiner, detector and report queue (2,645 um2 after synthesis,
       about 3,250 um2 after layout) against the 2,819 um2 of rows east of the
       ``pdp_mem`` pin channel: 115% after layout, with the profile loop in
       that strip.
     - serious
     - None. The placer spreads those units into the gap between the
       stacked macros and the south channel. In trial 1 the strip east of
       the ``pdp_mem`` pin edge held 2,006 um2 of cells in 3,802 um2 of rows
       (53%) after routing, and the profile loop kept +59.9 ps of setup at
       SS.
     - The loop check on sign-off's parasitics (``make own-checks-dense``),
       setup slack in sign-off, ``runs/30_dense_floorplan.rst``.
   * - D2
     - The read ports' capacity counted across the 33.4 um channel (2,145
       tracks), while every read wire leaves on an M4 stub and turns inside
       the 8 um pin channel (514 vertical tracks for each track height),
       with the trial's tightest window at 114%.
     - moderate
     - The plan counts the pin channel's cut and freezes the outline only
       with no overflow at global route and no marker after detailed
       routing.
     - Global-route overflow and detailed-route markers of each trial
       (``runs/30_dense_floorplan.rst``); sign-off ``routing`` and ``drc``.
   * - D3
     - The plan took a delay cell at a port's capture pin as 80 ps of setup
       at SS for 15 ps of hold at FF, and cut the pad guard to 2 ps. The
       kit's cells run about 2:1 (HB3xp67 routed: 66 to 81 ps at SS, 32 to
       36 ps at FF).
     - moderate
     - The routed shift repair's 15 ps count per cell is the fault, so the
       derivative counts the measured 30 ps (``FLOW_PAD_STEP``) and keeps
       release 1.0's 10 ps guard.
     - Shift hold and functional setup in sign-off; the
       ``rpt_ready`` path in ``runs/30_dense_floorplan.rst``.
   * - D4
     - The room for delay cells was given as the 8 um by 84 um pin channel
       (672 um2), though the 2 um halo is a hard blockage and only the
       inputs' half of the edge needs hold cells (about 265 um2).
     - minor
     - The plan states the 6 um soft strip beside the inputs: 186 cells
       beside ``pdp_mem1`` take 6.1% of it.
     - Hold-buffer share in ``make own-checks-dense`` (``check-cells``);
       macro-input hold in sign-off.
   * - D5
     - Static drop scaled by the die's 1.14, though the macros keep their
       area and only the logic's 54.5 mW is squeezed (a factor of 1.25).
     - minor
     - The plan expects 2.4% on VDD and 1.9% on VSS.
     - Sign-off ``ir`` with the derivative's bump table.
   * - D6
     - The base's M9 strap count was given as 49; its grid has 48.
     - minor
     - Corrected.
     - The grid's DEF of both layouts.
   * - D7
     - The macros' 50 ps setup and hold and 218 ps read were stated as
       corner facts, though the kit has one typical view for each macro.
     - minor
     - The plan marks them as estimates from the typical view under the
       constraints' 10% derate.
     - Sign-off's ``corners`` note on the macros' views.

Status at release 1.0
---------------------

Every finding above has its fix in the released design (commit 9343913) and
its covering test or run passed in the whole sign-off of run 19, with one
exception. C4 stays open: the M4.S.2 markers at the SRAM pins cannot be
cleared with the kit's SRAM abstracts, so the item stands as a ``tool:`` row
and the release run fails on it alone (run 20). The weaknesses that remain in
the verification are listed in the verification document, *Known
weaknesses*.

Status at release 1.1
---------------------

Findings B1 to B8 of the boundary rule have their fixes in the specification,
the model and the patched RTL of release 1.1 (commit 4a265e6). Their tests
passed in run 25: the model's self-test, and the ``boundary`` and
``boundary_b`` runs in the ECO level's bench. The findings of the plan stand
as at release 1.0, and C4 stays open at both levels.


Status at release 1.1.1
-----------------------

Release 1.1.1 (commit 84b1ace) changes no finding. Finding B1's bound at
``N`` 5 and the tie of B6 now have runs of their own (``boundary_five``), and
S2's bound at one and two bins has ``sidelobe_near`` again. Every covering
test and run passed in the whole sign-off of run 29 at both levels, and C4
stays open at both levels.

Status of the derivative
------------------------

Findings D2 to D7 changed the derivative's plan (commit 594a4fc); D1 was not
adopted. Their covering runs on the derivative's released layout (trial 4 of
``runs/30_dense_floorplan.rst``, release 1.2, run 31):

* D1: the profile loop holds +87.3 ps of setup at SS on sign-off's
  parasitics (``make own-checks-dense``), and functional setup is +22.7 ps
  at SS in sign-off. The case that D1 feared did not arise.
* D2: global routing ended without overflow (tightest window 121%, at the
  ring region's south edge, not at a read port), detailed routing left no
  marker, and sign-off's ``routing`` passed; ``drc`` is open only on the
  M4.S.2 ``tool:`` row.
* D3: shift hold +5.7 ps at FF and functional setup +22.7 ps at SS in
  sign-off, with the measured pad step.
* D4: hold buffers take 5.09% of the standard-cell area
  (``check-cells``), and macro-input hold passed in sign-off.
* D5: static drop 2.09% on VDD and 1.64% on VSS (plan: 2.4% and 1.9%).
* D6: 45 M9 straps in the derivative's DEF, 48 in the base's.
* D7: sign-off's ``slack`` note marks the macro paths as estimates on
  typical views.

The derivative is released as 1.2 with SIGNOFF OPEN, the M4.S.2 ``tool:``
row its only open item, as at the other levels.

Review of the spare-cell plan
-----------------------------

The spare cells of release 1.3 (:doc:`spares`) were planned from the
derivative's layout and read by a reviewer who had only the requirements,
the specification, the derivative's plan and the spare-cell plan, with the
kit's Liberty and LEF. The reviewer worked a detector fix, a configuration
bit, the tie cells, the density beside the macros, the utilization and a
used spare flip-flop's clock through the plan, recomputed its delays with
propagated slews, and reported fifteen faults. Every finding changed the
plan's text; none changed the layout, which was in its record run by then.
S1, S2, S4 and S12 leave limits of release 1.3 that a fix must work with.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The pitch rested on a 60 ps budget that one NAND2 at 20 um already
       exceeds (68 ps with the source's load and the propagated slew), and a
       real AND term (NAND2 and inverter) costs 81 to 95 ps at 20 um.
     - serious
     - The plan budgets a term at 100 ps at 20 um and 75 ps within 14 um,
       gives each likely zone's reach and its endpoints with 100 ps of setup
       slack, and lists the missing AND2 and OR2 for the next base layers.
     - Reach per kind in ``check-placed-dense`` (CI); unit slacks of run 33.
   * - S2
     - A configuration bit is kept in four registers in two clock domains,
       each needing a load-enable mux and an inverter on an ungated spare,
       while the plan said a fix takes one or two registers from one island.
     - serious
     - The plan states the need (three ``ring_clk`` and one ``core_clk``
       flip-flop, four muxes) and the ring region's 16 spare flip-flops,
       about five such bits.
     - Spare counts by kind in ``check-placed-dense``; island count in the
       ring region (run 33).
   * - S3
     - The hold argument used same-branch skew, which the configuration
       crossing in shift mode never has; up to 18 to 32 ps short, and the
       buffer's hold delay was its slow edge.
     - moderate
     - The plan budgets the crossing from the two trees, plans two spare
       buffers on each new crossing bit, and gives the buffer's fast edge
       (13 to 19 ps at FF).
     - Shift hold at FF in sign-off (record run 34).
   * - S4
     - The ring region (to x 162.3 um) reaches 5.6 um into the pin channel
       of the upper east capture macro (from x 156.7 um).
     - moderate
     - Not adopted in release 1.3, whose outline and regions are release
       1.2's; the plan states it as a fault of the floorplan.
     - Macro-input hold in sign-off's ``slack`` (record run 34).
   * - S5
     - Islands inside the ring region were not said to join its group,
       though the region keeps other cells out.
     - moderate
     - The plan states that they join the group (as the stage does) and
       count in its fill.
     - ``flow/spares.tcl``; placement legality in sign-off.
   * - S6
     - Functional flip-flops arrive up to 359.8 ps at SS against the 350 ps
       insertion limit, with the metric undefined.
     - moderate
     - The plan refers to the metric of the clocking document (midway
       between the derates); the latest arrival is the late derate.
     - ``make own-checks-dense`` (check-clocks); record run 34.
   * - S7
     - The checks find spares by name, so a used spare would drop out of the
       hold-buffer and scan counts and fail the tie check.
     - moderate
     - The plan requires a fix to list its used spares with its frozen
       table; the checks take that list then.
     - Open for the first fix in metal.
   * - S8
     - The spares take the start to 64.5% while the checks leave them out.
     - moderate
     - The plan states 64.01% for the function's netlist, as the target
       asks, and 64.50% with the spares.
     - ``check-placed-dense``; run 33.
   * - S9
     - The plan gave no routed results of its layout.
     - moderate
     - Run 33 and the record run give them; the plan names both.
     - ``runs/33_spare_cells.rst``, ``runs/34_release_1_3.rst``.
   * - S10
     - The leakage was understated (8.4 nW an island at TT).
     - minor
     - 19.0 nW an island at TT with every input low over both supply pins,
       2.3 uW in all.
     - Sign-off ``power`` of the record run.
   * - S11
     - A NOR2 with its inputs low drives high, not low.
     - minor
     - Corrected, with every kind's held output.
     - --
   * - S12
     - No island has a logic-1 source for a partly used NAND, AOI or mux.
     - minor
     - A fix takes the 1 from an unused inverter or NAND, whose output the
       tie holds high; no tie-high cell is added in release 1.3.
     - --
   * - S13
     - The routed share mixed the spares into its base.
     - minor
     - 1.45% of the routed standard cells without the spares.
     - Run 33.
   * - S14
     - The likely zones were said to halve the reach; at the east edge and
       the ring region's corners they do not.
     - minor
     - The plan gives the measured reach of each zone (19.3, 13.9 and
       18.2 um).
     - Run 33.
   * - S15
     - The density of the gaps between stacked macros was not given, though
       15 islands stand there.
     - minor
     - The plan gives it (64 to 70%, 1.2 to 3.6% spares).
     - Run 33.

Status of the spare cells
-------------------------

The covering runs of findings S1 to S15 on the released layout of release
1.3 (run 34): the placement check counted 1,952 spares of the planned kinds
with the largest reach 19.7 um and none in a keep-out (``check-placed-dense``,
also in CI, with ``check-placed-spares-fails`` catching a placement without
spares); sign-off's ``slack`` passed in both modes at every corner, with
shift hold +5.1 ps at FF and macro-input hold met (S3, S4); the insertion
delay was 337.1 ps at SS midway between the derates (S6); ``power`` read
89.9 mW on the workload (S10). S7 stayed open until the first fix in metal:
since release 1.4 the placement, cell-share and scan checks read the fix's
table of used spares (``eco/eco2_spares.tsv``), each seen to fail on a bad
table or layout (run 36).
The derivative is released as 1.3 with SIGNOFF OPEN, the M4.S.2 ``tool:`` row
its only open item.

Review of the release 1.4 plan
------------------------------

The plan of the metal-only change of release 1.4 (:doc:`end_mask_eco`) was
read by a reviewer who had only the requirements, the specification, the
spare-cell plan and the plan itself. The reviewer worked back-to-back
occasions with masks 0x1, 0x3 and 0xF, an end report held behind
``rpt_ready`` through the next occasion's end, a core reset at ``FINISH``,
during the last root and with reports queued, scan shift, a mask of 0,
``ROOT_COUNT`` 0 and a commit during processing through the plan, and checked
the four gate forms bit by bit. All of those cases came out right except
``ROOT_COUNT`` 0, which the plan had not argued. The twelve findings changed
the plan's text and the tests; none changed the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan locked the buffer in process through the last detector job,
       and an occasion with ``ROOT_COUNT`` 0 seemed to have none; a short
       next occasion could then take the engine before the end report.
     - serious
     - The plan shows from the sequencer and detector that such an occasion
       runs an end-only detector job, which sets ``finishing`` and keeps
       ``det_busy`` through ``FINISH``.
     - ``end_mask`` with a ``ROOT_COUNT`` 0 occasion followed at once by a
       short one (run 35); equivalence with the RTL (run 36).
   * - E2
     - The polarity and bit order of the five mask source nets were not
       stated; an inverting and a non-inverting source could disagree.
     - serious
     - The plan states each net's polarity and the field's bit order.
     - Equivalence of the ECO netlist with the patched RTL (run 36); gate-level
       bench at sign-off (run 37).
   * - E3
     - No equivalence check and no netlist simulation were planned, and the
       RTL base and the model were not named.
     - serious
     - The plan names release 1.1's copy as the base and the model's switch;
       equivalence and the bench on the netlist run at sign-off.
     - ``equiv``, ``rtl`` and ``gatesim`` of ``prach_dense_eco2`` (runs 36,
       37); ``make test-model``.
   * - E4
     - Tests covered two of the cases that the specification names.
     - moderate
     - ``end_mask`` covers asymmetric masks, a stall through the next
       occasion's end, mask 0, ``ROOT_COUNT`` 0, the case of E1, a reset with
       an end report queued, and more of bit 3; detection reports keep their
       slot in every run.
     - Run 35; ``test-eco2-old-fails`` and ``test-eco2-mutants``.
   * - E5
     - The 150 um mask nets lie beyond the spare plan's characterization,
       two of them driven by ``BUFx2``, with no slew figure.
     - moderate
     - Judged against sign-off's slew and capacitance limits at SS.
     - ``electrical`` of ``prach_dense_eco2`` (run 36).
   * - E6
     - The spare reach near the report register after the change was not
       given.
     - moderate
     - The placement check reports the reach per kind and zone beside that of
       release 1.3; over 20 um it is a finding, not a failure.
     - ``make own-checks-eco2`` (run 36).
   * - E7
     - Timing lacked hold at SS, shift mode, the derates and sign-off's
       extraction, and the hold argument covered only the old value's path.
     - moderate
     - The plan's hold sentence covers the old value only; sign-off's slack in
       both modes at every corner is the judge.
     - ``slack`` of ``prach_dense_eco2`` (runs 36, 37).
   * - E8
     - Sign-off, DRC, LVS, scan, the reset test, the views and the make
       targets of the ECO were missing from the plan.
     - moderate
     - The plan has a sign-off and hand-off section.
     - Runs 36 and 37.
   * - E9
     - The mapping named no pins, and three gate forms are right with one
       assignment only.
     - minor
     - The plan gives the inputs in pin order and points to the table, which
       names each pin.
     - Equivalence (run 36).
   * - E10
     - The kind counts said four muxes where two are used.
     - minor
     - Corrected; the placement check counts the used spares by kind from the
       table.
     - ``check-spares`` in ``make own-checks-eco2``.
   * - E11
     - M1 is a routing layer of the kit, so the mask list's claim did not
       hold, and the stubs left of nets that lost pins were not treated.
     - minor
     - The plan gives the flow's rule (signals from M2 up) as the reason, and
       states that the kept shapes stay joined to their nets.
     - Sign-off's ``routing`` and ``lvs`` traces (run 36).
   * - E12
     - Release 1.4 cannot be told from 1.3 by its registers or by a mask-0
       end report.
     - minor
     - Not changed in the block: the integration notes say how to tell them
       apart (a nonzero-mask occasion's end report).
     - --
