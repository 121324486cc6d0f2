Run 36: the metal-only change of release 1.4
============================================

The change of :doc:`../doc/end_mask_eco` was made on the routed derivative of
release 1.3 (``build/dense_sp2``, the layout of run 34, DEF ``ef52f201``)
by the stages of ``mk/eco2.mk``: the netlist change from
``eco/eco2_spares.tsv``, the cut of old wires at moved pins, the routing of
the new connections on M2 and M3 in a scratch copy with every other net held,
the splice, and the final outputs. Each layout below was built by those
stages (``make eco2-layout eco2-gds DENSE=build/dense_sp2 FLOW_THREADS=8``
for the last) and timed by the flow at SS and FF. The last was signed off in
part (``signoff run signoff/prach_dense_eco2.toml -D dense=build/dense_sp2
--only ... -j 12 --out build/signoff/eco2_t1``), at commit 4d4c459 with the
tests of release 1.3 still in the copy.

Trials
------

The first table used ten spares, one ``AO22x1`` (``mux``) for each report
bit from the four islands nearest the register (090, 107, 106 and 091),
each taking the hold buffer's output. The netlist was proved equal to the
patched RTL at once, but the flow read -6.0 ps of setup at SS on
``report_data[50]``: the hold buffer now drove 11.5 um of wire and two pins
to island 106, and the ``AO22`` drove the wire back.

::

   951.5 ^ _158480_/Y (OAI22x1_ASAP7_75t_R)
  1013.2 ^ hold15814/Y (HB1xp67_ASAP7_75t_R)      61.2 ps
  1070.6 ^ spare_106_mux_3/Y (AO22x1_ASAP7_75t_L) 57.5 ps
          -6.0   slack (VIOLATED)

All four bits were moved into island 090, beside the register, in four gate
forms (see the plan), and bit 49's ``NOR2`` inverters kept one input on the
tie net to halve the hold buffer's load. The slack at ``report_data[49]``
went from +8.4 to +22.5 ps, and the block's worst path (+20.1 ps, elsewhere)
was again the worst.

The cut of old wires took four forms before the router's check was clean:

============================================  ==========================================
Cut                                           Router's check on the spliced layout
============================================  ==========================================
leaf pruning by rectangle contact             4 min-area markers on M2 (lone via pads)
every piece not needed to join the terminals  an end-of-line marker where a tie net's
                                              patch lost its wire
vias on the moved pins only                   no access point for ``spare_107_mux_3/B2``
dead ends by the router's centre-line         10 dead ends, no open, no short, no rule
contact, upper shapes and patches held        marker
============================================  ==========================================

The dead ends are stubs of tie nets under vias to their M4 wires, kept so
that M4 and above do not change. Sign-off's ``routing`` does not count them.

Result
------

The change uses 14 spares (2 ``mux``, 2 ``buf4``, 2 ``buf2``, 2 ``nor2``,
2 ``nand2``, 2 ``inv``, 1 ``aoi21``, 1 ``oai21``) and moves 44 pins; 2
inputs stay on their tie net. ``scripts/eco2_wires.py masks`` against the
base DEF:

::

   nets whose wiring changed: 33
   shapes added or removed by layer: M1 77, V1 77, M2 600, V2 315, M3 476
   mask list: M1 V1 M2 V2 M3
   untouched layers: V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

The 33 nets are the 14 new ones, 9 that gain pins (the three mask muxes'
outputs, the two bit-3 inverters, the buffer select and its complement, the
end strobe and its complement), the 4 next values that lose the register,
and 6 tie nets. The M1 shapes are the via pads on the pins. The new wiring
is 805 um long, the four mask wires about 150 um each. The final DEF
(``aa95e88a``) was built twice, before and after the two held inputs were
listed in the table, with the same bytes.

The equivalence checker proved the changed netlist (``eco2_netlist.v``) and
the final netlist (``final.v``) equal to the patched RTL (``make equiv-eco2``,
exit 0, scan outputs left out).

Sign-off in part
----------------

``size``, ``structure``, ``equiv``, ``rtl``, ``crossings``, ``frozen``,
``placement``, ``macros``, ``grid``, ``routing``, ``electrical``,
``parasitics``, ``lvs``, ``slack``, ``corners``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` passed; ``antenna`` is not applicable on
the kit. ``drc`` failed on the ``tool:`` row alone:

::

   PASS  frozen       20 of 20 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 180 of 'Min. horizontal spacing between M4 : 40nm' ...
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 33

``power`` and ``ir`` could not run, because the copy still held the
testbench of release 1.3, whose workload expects 0 in bits 51:48 (``report
800f000400000000, expected 8000000400000000``); run 35's tests patch fixes
that. Slack in ps, run 34 (release 1.3) against this run:

=====================  ====================  ====================
Slack                  Release 1.3           Release 1.4
=====================  ====================  ====================
setup, func SS/TT/FF   +29.6/+151.7/+210.3   +27.0/+151.6/+210.3
hold, func SS/TT/FF    +38.7/+23.3/+12.6     +38.7/+23.3/+12.6
setup, shift SS/TT/FF  +3396.1/+3591.0/      +3396.0/+3590.9/
                       +3702.2               +3702.2
hold, shift SS/TT/FF   +38.7/+23.3/+5.1      +38.7/+23.3/+5.1
=====================  ====================  ====================

The worst function path at SS is now ``report_data[49]`` through
``spare_090_nor2_10`` and ``spare_090_oai21_6``. Cell area, placed cells
(107,404) and utilization (70.56%) are those of release 1.3; wire length
grew from 804,123 to 804,869 um.

Own checks and hand-off
-----------------------

The own checks ran on this layout with this run's parasitics and DRC
(``mk/checks.mk checks used-spare-checks macro-pin-windows`` with the table):
clocks (insertion 337.1 ps, skew 39.5 and 22.4 ps), cells (105,466 with
the 14 used spares; hold buffers 5.40%, SLVT 4.03%), scan shift through
every chain (17,473 scan flip-flops, none a used spare), macro pins (180
markers, 99 of 99 pins), loops, and the checks of the used spares with each
bad input caught. The reach of the remaining spares fell only in two zones:
in the detector and report queue by at most 1.2 um (``aoi21`` to 20.2 um),
in the combiner for ``buf2`` and ``buf4`` from 13.7 to 20.6 um. Over the
whole routed core, where the routed repair's cells count too, the reach was
already 19.1 to 22.1 um in release 1.3 and did not change.

``make eco2-handoff`` passed: the stand-alone constraints read back within
0.183 ps, and the models read every interface within 1.84 ps of flat
timing. Flat port timing moved by at most 0.83 ps from release 1.3. The
abstract holds the same 161 pins and obstructions as release 1.3's, but the
supply pins come first, because the ECO database is read back from its DEF;
``make eco2-abstract-check`` compares the two pin by pin and fails on a
moved strap (``eco2-abstract-check-fails``).
