Release 1.4: the antenna mask in the end report
================================================

Release 1.4 of ``prach_dense`` puts the occasion's ``ANTENNA_MASK`` into bits
51:48 of the occasion-end report (:doc:`specification`, *Detector*;
:doc:`interface`, *Reports*). The change is made as it would be once the base
masks of release 1.3 exist: every cell keeps its master, name and place, fill
included, and only metal and via layers change. The logic comes from the
spare cells of :doc:`spares`. This page is the plan of that change: where the
field is formed, which registers hold the mask, how each logic change maps to
spare cells, and what it costs in timing. The netlist figures come from the
routed release 1.3 netlist (``build/dense/final.v``), the timing figures from
the flow's own timing of the routed layouts before and after the change, with
the flow's extraction at SS and FF (run 36). Sign-off's figures are in the
run records.

The RTL change is ``eco/eco2_rtl.patch``, on top of release 1.1's copy: the
sequencer hands the stored mask of the buffer in process to the detector
(``det_antenna_mask``), which writes it into the end report in place of
``4'h0``. The netlist change is the table ``eco/eco2_spares.tsv``, which the
layout script and the project's checks both read.

Where the field is formed
-------------------------

Bits 48 to 51 of the report are the registers
``u_detector.report_data[48]`` to ``[51]`` (``SDFHx1``). Each has no enable
pin, so its next value is formed by one ``OAI22x1`` and passed through a
hold buffer (``HB1xp67``) to ``D``:

=====  ==============  ===============  ==============  ==================
Bit    OAI22           OAI22 output     Hold buffer     D net
=====  ==============  ===============  ==============  ==================
48     ``_158478_``    ``_089423_``     ``hold17289``   ``net16232``
49     ``_158479_``    ``_089424_``     ``hold17321``   ``net16264``
50     ``_158480_``    ``_089425_``     ``hold15814``   ``net14811``
51     ``_158481_``    ``_089426_``     ``hold17330``   ``net16273``
=====  ==============  ===============  ==============  ==================

The OAI22's inputs are the register's own ``QN`` (hold), the ``QN`` of the
detector's ``root_slot`` bit (a detection report's slot), ``net15757``, which
is 1 on reset, at the end report and on a detection, and ``net5259``, which
is 0 only when a detection loads the slot. At the end report both are 1, so
the OAI22 gives 0. That is the present field.

The end strobe already exists: ``_080115_`` (``AND2x2`` ``_149786_``) is 1
when the detector's state is ``FINISH`` and the core reset is inactive, and
``rebuffer5780`` (``INVx2``) gives its complement on ``net5780``. Both are
routed to the report register's neighbourhood, where they set bit 63 of the
end report.

Which registers hold the mask
-----------------------------

The sequencer stores the engine fields of each capture buffer at its accepted
strobe, in ``u_processor.u_sequencer.g_store[0]`` and ``g_store[1]``;
``ANTENNA_MASK`` bit ``i`` is ``fields[201 + i]`` (the mask is the top field of the
packed engine fields, so bit 3 is ``fields[204]``). The armed
copy in ``u_config_sync`` is not the right source, because a commit can
change it while an occasion is processed. The stored copy is selected by
``processing_buffer``, and three of the four selections exist as nets:

=====  ==========================================  =====================
Bit    Selected mask                               Source
=====  ==========================================  =====================
0      ``_049612_`` (``OAI22x1`` ``_122421_``)     existing mux output
1      ``_049601_`` (``OAI22x1`` ``_122410_``)     existing mux output
2      ``_049604_`` (``OAI22x1`` ``_122413_``)     existing mux output
3      none: synthesis merged it into ``AO32``     a new mux of
       ``_122415_``                                ``_031054_`` (buffer 1)
                                                   and ``_031052_``
                                                   (buffer 0)
=====  ==========================================  =====================

All five source nets carry the mask at true polarity: each ``OAI22`` takes
both buffers' ``QN`` and so inverts back, and ``_031052_`` and ``_031054_``
are inverters on the ``QN`` of ``fields[204]`` of buffers 0 and 1.
``net1605`` is ``processing_buffer`` (a buffer after an inverter on its
``QN``) and ``net5576`` its complement (two buffers on the ``QN``). The
equivalence check of the changed netlist against the patched RTL proves the
polarities and the bit order (run 36). The stored fields still hold the
occasion's mask when its end report is written, for these reasons:

* a buffer is stored only while it is free, and the buffer in process is
  owned from ``take`` until ``release_buffer``;
* ``release_buffer`` needs the detector idle, and the detector is busy in
  its ``FINISH`` state, in which it writes the end report;
* ``processing_buffer`` changes only at ``take``, which needs the sequencer
  idle and not finishing, and ``finishing`` is set when the last detector
  job starts and cleared only when the detector is idle again.
* An occasion with no enabled antenna or with ``ROOT_COUNT`` 0 runs one
  detector job too: the sequencer goes from ``SETUP`` straight to
  ``DETECT`` and starts the detector with ``det_end_only``, which sets
  ``finishing`` in the same cycle. The detector goes from ``IDLE`` to
  ``FINISH`` and holds ``det_busy`` until it is back in ``IDLE``, and the
  sequencer's three-cycle ``detector_hold`` covers the cycle before
  ``det_busy`` rises. So a short next occasion whose buffer is already full
  waits for the end report as well.

So a strobe, a commit or the next occasion's capture during the last root
reaches only the other buffer, and no register is needed for the field: the
change uses no spare flip-flop, adds no register to a chain, and leaves the
chain lengths and the scan check's counts of scan flip-flops as they are. The
testbench runs of ``end_mask`` cover a commit during processing, end reports
that leave after the next strobe, and a ``ROOT_COUNT`` 0 occasion followed at
once by a short one with another mask (run 35). From release 1.4.1 these
cases are in two runs, ``end_mask`` and ``end_mask_reset``, short enough for
the gate-level check on the routed netlist (run 38).

Logic change
------------

For each bit ``i``, the new next value is ``old | (end & mask[i])``, where
``old`` is the present next value (the hold buffer's output) and ``end`` is
``_080115_``. A reset at ``FINISH`` still clears the register, because
``end`` includes the inactive reset. A detection report keeps its slot,
because ``end`` is 0 then. The mask bits travel from the sequencer to the
detector, about 150 um, through a spare buffer each.

Mapping to spare cells
----------------------

The cells are picked by name for the shortest wires: the detector side in
island 090, whose cells stand 0.3 to 4 um from the report register, and the
sequencer side in islands 061 and 110, the nearest to the mask's muxes on the
way to the detector.

=====================  =====================  ======================================  ========================
Function               Spare cell             Inputs                                  Output net
=====================  =====================  ======================================  ========================
mask 0 driver          ``spare_061_buf4_15``  ``_049612_``                            ``eco2_mask_0``
mask 1 driver          ``spare_061_buf2_14``  ``_049601_``                            ``eco2_mask_1``
mask 2 driver          ``spare_110_buf4_15``  ``_049604_``                            ``eco2_mask_2``
mask 3 mux             ``spare_061_mux_3``    ``net1605`` and ``_031054_``,           ``eco2_mask_select_3``
                                              ``net5576`` and ``_031052_``
mask 3 driver          ``spare_110_buf2_14``  ``eco2_mask_select_3``                  ``eco2_mask_3``
bit 48                 ``spare_090_mux_3``    ``_080115_`` and ``eco2_mask_0``,       ``eco2_end_48`` to ``D``
                                              ``net16232`` twice
bit 49, old inverted   ``spare_090_nor2_10``  ``net16264``, B tied low                ``eco2_old_inverted_49``
bit 49, mask inverted  ``spare_090_nor2_11``  ``eco2_mask_1``, B tied low             ``eco2_mask_inverted_1``
bit 49                 ``spare_090_oai21_6``  ``net5780``, ``eco2_mask_inverted_1``,  ``eco2_end_49`` to ``D``
                                              ``eco2_old_inverted_49``
bit 50, set term       ``spare_090_nand2_7``  ``_080115_``, ``eco2_mask_2``           ``eco2_set_inverted_50``
bit 50, old inverted   ``spare_090_inv_13``   ``net14811``                            ``eco2_old_inverted_50``
bit 50                 ``spare_090_nand2_8``  ``eco2_set_inverted_50``,               ``eco2_end_50`` to ``D``
                                              ``eco2_old_inverted_50``
bit 51                 ``spare_090_aoi21_5``  ``_080115_``, ``eco2_mask_3``,          ``eco2_end_inverted_51``
                                              ``net16273``
bit 51, inverter       ``spare_090_inv_12``   ``eco2_end_inverted_51``                ``eco2_end_51`` to ``D``
=====================  =====================  ======================================  ========================

Fourteen spares are used: two ``mux``, two ``buf4``, two ``buf2``, two
``nor2``, two ``nand2``, two ``inv``, one ``aoi21`` and one ``oai21``. The
island beside the report register has one mux, so the four bits take four
different forms of the same function, each two gate levels deep with the old
value as the late input. A ``NOR2`` with one input left on its tie net is the
inverter where both of the island's inverters are in use. The hold buffers
stay, now driving only the new gates. The inputs in the table above are in
pin order (``A1``, ``A2``, ``B1``, ``B2``, or ``A1``, ``A2``, ``B``, or ``A``,
``B``); ``eco/eco2_spares.tsv`` names each pin. It holds 46 rows: the used
pins of the 14 spares (inputs moved off their tie nets, outputs onto new
nets), the four registers' ``D`` pins, and the two ``NOR2`` inputs that stay
on their tie net, listed with that net as both old and new net.

Timing
------

The flow's timing at SS (setup) and FF (hold), before and after, with the
constraints of function mode (ps):

=================================  =============  ============  ===========  ==========
Path                               Setup before   Setup after   Hold before  Hold after
=================================  =============  ============  ===========  ==========
to ``report_data[48]``             82.5           39.2          27.4         36.5
to ``report_data[49]``             81.9           22.5          26.8         44.8
to ``report_data[50]``             83.0           36.8          24.6         39.4
to ``report_data[51]``             80.7           26.3          26.5         43.4
through the mask (worst bit)       284.7          233.8         49.4         62.1
through ``_080115_``               148.8          111.8         119.5        122.9
through ``processing_buffer``      95.3           91.1          73.3         74.6
the block's worst path             20.1           20.1          13.3         13.3
=================================  =============  ============  ===========  ==========

The gates added on the old next value stand within 4 um of both the hold
buffer and the register, so they fall under the budget of 75 ps within 14 um
of :doc:`spares`. They cost 43 to 59 ps, the most on bit 49, whose old value
passes a ``NOR2`` and an ``OAI21``. The mask's wires run about 150 um, beyond any island budget, and
are judged against their own slack, which stays above 230 ps. The new loads
on the end strobe cost its other paths 37 ps of their 149 ps. Hold improves
on every path of the old value, because each gains a gate; the new paths from
the end strobe and the mask have their own figures above, all over 36 ps. The block's worst paths in
both modes are elsewhere and do not move. Shift mode holds ``scan_en`` at 1,
where the report register takes its scan input, so the change adds no shift
path.

Routing and masks
-----------------

The new and changed connections are routed on M2 and M3 only, in a scratch
copy of the routed layout in which every other net is held as fixed wiring,
so the router cannot move a neighbour (``flow/eco2_route.tcl``). A net that
gains a pin keeps all its wiring and is tapped at its nearest pin by a short
new wire. A net that loses a pin loses the via onto that pin and the low
wiring that then joins nothing, but keeps every shape above M3 and the
landing wire of each via up (``scripts/eco2_wires.py``). The mask list is
therefore M1 (the via pads on the pins), V1, M2, V2 and M3. The flow routes
signals from M2 up and uses M1 only for pin access, as the base layout does,
and a route between two cells needs both directions (M2 and M3), so the list
cannot be shorter under the flow's rules. Every layer from V3 up is
unchanged; sign-off's ``[frozen]`` check holds them. The shapes that stay of a
net that lost pins remain joined to the rest of that net, as the router's
check and sign-off's trace of opens confirm (run 36); the kit has no antenna
rules. Island 090's tie net ``spare_090_tie_net_4`` loses all its inputs and
keeps its driver and the wiring up to its M4 wire.

Reset, reports and scan
-----------------------

* Reset during processing: the reset clears the register through the old
  next value, and ``end`` is 0 during reset, so the new term adds nothing.
* An end report behind a stalled ``rpt_ready``: the field is written into
  ``report_data`` at ``FINISH`` and travels through the report queue with
  the rest of the report, so later strobes cannot change it.
* Back-to-back occasions: each end report takes the mask of the buffer in
  process, which the next occasion cannot overwrite (see above).
* Scan shift: no flip-flop is added, and the register's scan input is
  untouched.

Sign-off and hand-off
---------------------

The ECO level has its own sign-off configuration,
``signoff/prach_dense_eco2.toml``, with the derivative's limits and outline
goal, a ``[frozen]`` table from the routed release 1.3 layout that make
builds (outline, pins, pin order, ports, placement, base layers, clock tree,
and every layer above the mask list) and goals of 0 cells added, removed,
resized and moved and at most 33 nets rerouted. ``make eco2-layout eco2-gds``
builds the layout from a clean checkout after ``make dense-layout``, ``make
eco2-handoff`` writes the views and checks them against flat timing, and
``make signoff`` signs off all four levels with the project's own checks,
which read the same table of used spares. The results are in the run
records of release 1.4.

Spare coverage after the change
-------------------------------

Island 090 keeps only its ``buf2``, ``buf4`` and two flip-flops; islands
061 and 110 keep all but the cells above. The placement check reports how far
the reach of each kind fell (run 36). The nearest other islands to the report
register (107 and 106) are untouched.
