Integration notes
=================

``prach`` is a hard block of the radio unit ASIC, and the chip holds two
copies of it, one for each group of four receive chains. Each copy takes its
samples at the west edge, sends reports at the east edge and is configured
over the register ring at the north edge. This page covers what you need to
place the two copies, connect them, clock and power them and time them at
the chip level. The ports and their behaviour are in :doc:`interface`.

The block is not signed off. One sign-off item is open at every level (see
*Open sign-off item*). Every figure measured on the layout stands in the
tables under *Figures*, taken from the run records *Release 1.4* (run 37,
the metal-only change of the derivative), *Release 1.3* (run 34,
the derivative ``prach_dense`` with spare cells), *Release 1.2* (run 31) and
*Release 1.1.1* (run 29), with those of release 1.0 (run 19) beside them,
and run 40 for release 1.5. Release 1.2 is the same block on a smaller
outline, release 1.3 adds spare cells to it, and releases 1.4 and 1.5 change
its metal; what changes for the chip is under *Changes in release 1.2* to
*Changes in release 1.5*. The text gives limits and
rules only, so that a later run changes those tables and nothing else.

Changes in release 1.1
----------------------

Release 1.1 is a functional ECO of the routed release 1.0 layout. It adds the
detector's boundary rule: of two window peaks that face each other across a
cyclic-shift window boundary, only the stronger is reported (see
:doc:`specification`, *Detector*, and :doc:`interface`, detection report).
For the chip this means:

* The ports, their pins and their shapes are the same. The abstract LEF of
  release 1.1 is identical to that of release 1.0, and so are the die, the
  supply straps and the obstructions.
* The detection report keeps every field and its meaning. A preamble split
  between two windows now gives one report, in the window whose edge bin
  holds more power, so the fronthaul sees fewer reports and the occasion-end
  count drops by the same number. Near the split, the reported window can be
  the neighbour of the one that the UE used, with delay 0 or the window's
  last delay.
* The views are made from the ECO layout. The scan shift mode now has its own
  Liberty models at SS and FF (``prach_shift_SS.lib``, ``prach_shift_FF.lib``).
* The 71 registers of the rule joined scan chains 12 to 14, which grew by 21,
  25 and 25 flip-flops to even lengths, so those three chains no longer invert
  their data. Update the tester's expected patterns. The longest chain is
  still chain 15.
* Flat timing at the ports moved by at most 9.5 ps from release 1.0, all of
  it on hold, as in the table below, where a positive change is more slack.
  No interface lost setup slack by more than 0.7 ps.

==========================  ==============  ======================  ==============
Interface                   Mode, corner    Release 1.0 (ps)        Change (ps)
==========================  ==============  ======================  ==============
``rpt_ready`` hold          func, SS        +75.66                  -8.29
``rpt_ready`` hold          func, TT        +58.58                  -5.11
``rpt_ready`` hold          func, FF        +51.17                  -3.77
tester inputs hold          shift, SS       +30.21                  -9.54
tester inputs hold          shift, FF       +2.30                   +0.04
Every other interface       all             as in release 1.0       within 1.5
==========================  ==============  ======================  ==============

These are flat timing of each routed netlist with the project's constraints
and its own SPEF, from ``make view-check`` on each layout with the view
scripts of release 1.1.1 (run 29). They differ from the figures that release
1.1 gave for the same layouts, because those views counted the port budgets
from another register (see *Changes in release 1.1.1*).

Changes in release 1.1.1
------------------------

Release 1.1.1 is the ECO of release 1.1 with two fixes, and the same
function, ports and abstract:

* The scan enable nets that took the 71 new registers are buffered. In
  release 1.1 they reached 445.7 ps of slew at SS against the 320 ps limit,
  which mattered in scan shift only. The ECO's repair added two buffers and
  resized one of its own cells, and moved no released cell.
* The timing views and stand-alone SDC count each port budget from a
  register on the mean clock arrival of the extracted tree. Those of release
  1.1 picked the register before reading the parasitics, one 7 ps early of
  the mean, and read -3.88 ps of shift hold at FF on ``smp_q[15]``. The
  views of release 1.1.1 read a positive hold there, as the sign-off command
  does, and need no extra hold from the tester (see *Port timing*).

Changes in release 1.2
----------------------

Release 1.2 is a derivative, ``prach_dense``: the function, ports, pin
sides, clocks, modes and SRAM macros of release 1.1.1 on a smaller outline,
laid out anew from the same netlist source (see :doc:`derivative`). Use it
where the chip's die cost counts; releases 1.0 and 1.1.1 stay as they are.
For the chip this means:

* The outline. The die is 246.996 x 190.890 um (47,149.1 um2, 12.3% less than
  263.628 x 203.850 um), with the core 242.676 x 186.570 um, again 2.16 um
  inside it on every side.
* The abstract. ``prach.lef`` of release 1.2 has the new size, the same pins
  on the same edges and layers, obstructions on M1 to M7 over the whole
  block and on each M8 strap, and the M9 straps as supply pins. It is not
  interchangeable with that of release 1.0 or 1.1.1.
* The pin positions moved along their edges (table *Pins of release 1.2*
  under *Figures*). The ring pins now stand between 0.57 and 0.65 of the
  north edge, above the ring node, which lies beneath them; the sample pins
  lie at the north end of the west edge, and the report pins between
  y = 110.5 and 179.1 um on the east edge. The order of ``scan_in`` changed:
  ``scan_in[0]``, ``scan_in[10]`` to ``scan_in[15]`` and ``scan_in[1]`` are at
  the west end of the south edge, ``scan_in[2]`` to ``scan_in[9]`` at its east
  end.
* The straps keep their width and pitch from the core's lower-left corner:
  22 ``VDD`` and 23 ``VSS`` straps on M9 (release 1.0: 24 of each), from
  y = 2.151 to 188.739 um (``VSS`` to 188.760 um), and 17 ``VDD`` and 18
  ``VSS`` straps on M8 (release 1.0: 18 of each).
* The bumps. The static drop was analysed with the bump pattern of release
  1.0 on the smaller die: six columns and four rows of each rail's bumps, at
  the positions of the *Power* table but for none beyond the die. The
  higher power density raised the drop of the worse rail from 1.90% to
  2.09% (see *Figures*), so the chip's share of the 3% limit is smaller.
* The scan chains were stitched anew: chains 0 to 14 hold 1,079 or 1,080
  flip-flops each and chain 15 the 1,278 of the ring node, and chains 0, 3,
  6, 9 and 12 invert their data (odd length). Regenerate the tester's
  patterns for this layout.
* The SRAM clock offsets are scheduled at 82 ps at SS and 61 ps at FF
  (release 1.1.1: 55 ps at FF), in the hand-off's ``clock_offsets.rst``.
* Port timing moved, since the paths between the pins and their registers
  are new. Flat timing of each routed netlist with the project's
  constraints and its own SPEF (``make view-check`` on each layout, with the
  view scripts of this release), worst slack over each interface, with a
  positive change meaning more slack in release 1.2:

==========================  ========  =====================  ===================
Interface                   Mode      Release 1.1.1 (ps)     Release 1.2 (ps)
==========================  ========  =====================  ===================
``smp_*`` setup / hold      func SS   +157.0 / +78.7         +161.6 / +100.9
``rpt_ready`` setup / hold  func SS   +38.5 / +67.4          +25.7 / +92.5
``rpt_*`` out setup / hold  func SS   +138.4 / +69.5         +74.5 / +42.5
``ring_in_*`` hold          func SS   +138.7                 +71.6
``ring_out_*`` hold         func SS   +176.9                 +130.6
``smp_*`` hold              func FF   +47.7                  +55.5
``rpt_ready`` hold          func FF   +47.4                  +52.0
``rpt_*`` out hold          func FF   +22.0                  +13.9
``ring_in_*`` hold          func FF   +61.0                  +27.8
``ring_out_*`` hold         func FF   +79.7                  +56.4
``scan_in`` hold            shift SS  +18.2                  +40.2
resets hold                 shift SS  +144.0                 +52.6
resets hold                 shift FF  +50.6                  +5.6
tester inputs hold          shift FF  +2.3                   +7.9
``scan_in`` hold            shift FF  +15.0                  +8.1
``scan_out`` hold           shift FF  +13.7                  +17.5
==========================  ========  =====================  ===================

  The report outputs lost 63.8 ps of setup at SS and ``rpt_ready`` 12.8 ps,
  so a chip that used the margin of release 1.1.1 on the east interface must
  time it again with the views of release 1.2. Every setup slack of the
  ring and shift interfaces stays above 3.3 ns. The Liberty models read
  every interface within 1.65 ps of flat timing and never more than 0.28 ps
  better (release 1.1.1: within 0.74 ps). The first views of release 1.2
  read the scan inputs' hold in shift mode at SS 4.46 ps better through the
  model. Take the models of the current hand-off, whose hold tables allow
  for the long scan input wires (see *Hand-off views*).

Changes in release 1.3
----------------------

Release 1.3 is ``prach_dense`` with spare cells in its base layers (see
:doc:`spares`), so that a later functional fix can be made in metal alone.
The function, netlist, outline, macros, pins, clocks and modes are those of
release 1.2. For the chip this means:

* The outline, the pin positions, the straps and the abstract are those of
  release 1.2: ``prach.lef`` is byte for byte the same file, and the scan
  chains are stitched as before (the spares are stitched into none).
* The layout holds 1,952 spare cells (``spare_*``) in 122 islands. Their
  inputs are tied low and their outputs open; their 244 flip-flops are
  sinks of the ``core_clk`` and ``ring_clk`` trees. A later fix in metal
  will use them and name the used ones.
* Power on the workload at TT rose from 89.3 to 89.9 mW, about 0.2 mW of
  it in the clock tree that now reaches the spare flip-flops; the spares'
  leakage is about 2.3 uW at TT. The static drop stays at 2.09% on
  ``VDD`` and 1.65% on ``VSS`` with the same bumps.
* Port timing moved, because the layout was placed and routed again.
  Flat timing of each routed netlist with the project's constraints and its
  own SPEF (``make view-check``), worst slack over each interface, with a
  positive change meaning more slack in release 1.3:

==========================  ========  =====================  ===================
Interface                   Mode      Release 1.2 (ps)       Release 1.3 (ps)
==========================  ========  =====================  ===================
``smp_*`` setup / hold      func SS   +161.6 / +100.9        +142.5 / +104.1
``rpt_ready`` setup / hold  func SS   +25.7 / +92.5          +28.2 / +90.7
``rpt_*`` out setup / hold  func SS   +74.5 / +42.5          +49.2 / +50.7
``ring_in_*`` hold          func SS   +71.6                  +113.9
``ring_out_*`` hold         func SS   +130.6                 +135.3
``smp_*`` hold              func FF   +55.5                  +52.5
``rpt_ready`` hold          func FF   +52.0                  +50.9
``rpt_*`` out hold          func FF   +13.9                  +18.4
``ring_in_*`` hold          func FF   +27.8                  +44.9
``ring_out_*`` hold         func FF   +56.4                  +55.6
``scan_in`` hold            shift SS  +40.2                  +43.9
resets hold                 shift SS  +52.6                  +68.7
resets hold                 shift FF  +5.6                   +11.6
tester inputs hold          shift FF  +7.9                   +6.3
``scan_in`` hold            shift FF  +8.1                   +12.3
``scan_out`` hold           shift FF  +17.5                  +22.3
==========================  ========  =====================  ===================

  The report outputs lost 25.3 ps of setup at SS and the sample inputs
  19.1 ps, so a chip that used the margin of release 1.2 on those interfaces
  must time them again with the views of release 1.3. The models read every
  interface within 1.84 ps of flat timing, at most 1.84 ps better (scan
  input hold in shift mode at SS, within the 5 ps limit). Written as in
  release 1.2, without the hold tables' drive correction, the same models
  would have read it 6.89 ps better.

Changes in release 1.4
----------------------

Release 1.4 is ``prach_dense`` of release 1.3 with one functional change,
made in metal and vias alone (see :doc:`end_mask_eco`): bits 51:48 of the
occasion-end report carry the ``ANTENNA_MASK`` that the occasion was
processed with (see :doc:`interface`, *Reports*). For the chip this means:

* The fronthaul packetizer now reads bits 51:48 of each occasion-end report
  as the mask whose antennas the occasion's detection reports sum in
  ``P[b]``. It no longer needs to track when the ring wrote ``ANTENNA_MASK``
  relative to the strobes: the field belongs to the occasion, also when its
  end report leaves after the next strobe. An occasion with mask 0 reports
  0. Detection reports do not change.
* Release 1.3 sends 0 in these bits. No register tells the two releases
  apart, so a packetizer that serves both takes the release from the part's
  marking, or from the first end report of an occasion with a nonzero mask
  (0 there means release 1.3).
* The base layers are those of release 1.3: every cell keeps its master,
  name and place, fill included, and the change uses 14 of the spare cells.
  Only M1, V1, M2, V2 and M3 change; every layer from V3 up, the supply
  straps included, is that of release 1.3.
* The outline, the pins, the straps, the clocks, the scan chains and the
  offsets are those of release 1.3. The abstract holds the same pins and
  obstructions; only the order of its ``PIN`` blocks differs, with the
  supply pins first (``make eco2-abstract-check`` compares them).
* Flat port timing moved by at most 0.83 ps from release 1.3, and the
  models read every interface within 1.84 ps of flat timing, as before, so
  a chip that closed with the views of release 1.3 closes with those of
  release 1.4 (``make eco2-handoff``, ``build/handoff_dense_eco2/``).

Changes in release 1.4.1
------------------------

Release 1.4.1 changes the testbench of release 1.4 alone: the run of the
end report's mask is split in two runs short enough for gate-level
simulation of the routed netlist (see :doc:`verification`, *Occasion-end
mask*). The RTL, the netlist, the layout (final DEF ``aa95e88a...``), the
GDS and the hand-off views are those of release 1.4, so nothing changes for
the chip. The views need not be written again: they are written from that
layout and its extracted parasitics, one corner in each session, and
neither changed.

Changes in release 1.5
----------------------

Release 1.5 is release 1.4 with one functional change, made in metal and
vias alone: each reset synchronizer takes the assertion of its reset at a
clock edge as well as the release (see :doc:`interface`, *Resets*). In
releases 1.0 to 1.4.1 the pin clears the synchronizer's two flip-flops
directly, so the domain's reset rises as soon as the pin falls, at a moment
unrelated to the clock, while every other register takes it as a
synchronous reset. At the first edge after the fall each register then
takes either its reset or its next value, independently of the others. For
the chip this means:

* ``rpt_valid`` goes to 0 just after the second ``core_clk`` edge at which
  ``core_rst_n`` is seen low, within its output budget, so the packetizer
  can sample it like any other output. In releases 1.0 to 1.4.1 it goes to
  0 as soon as ``core_rst_n`` falls, not at a ``core_clk`` edge: reset the
  packetizer's receiving stage with ``core_rst_n``, or treat that edge as
  asynchronous.
* ``ring_out_frame`` and ``ring_out_data`` take their reset values together,
  at the third ``ring_clk`` edge at which ``ring_rst_n`` is seen low. In
  releases 1.0 to 1.4.1 they take them at the first edge after the fall,
  and in that edge's byte the frame bit and each data bit can take either
  the reset or the next value, so that the next node can receive a byte
  with bits cleared inside a frame.
* A ring reset alone leaves the core's armed copy as one set, whole: the
  old one, the one whose transfer was under way, or the reset values. In
  releases 1.0 to 1.4.1 a ring reset that falls a fraction of a ``ring_clk``
  period before the edge at which the acknowledge rises can arm a set that
  is partly the committed one and partly the reset values, and no register
  shows it. With those releases, commit the configuration again after every
  ring reset that the core domain does not share.
* Each domain enters its reset two edges later than before, and leaves it
  at the same edges. The minimum low times, the first edge that takes an
  input after the release, and what each reset alone does are unchanged.
* The base layers, the outline, the pins, the straps, the clocks, the scan
  chains and the offsets are those of release 1.4. No cell is added,
  removed or moved, and no spare cell is used: the four synchronizer
  flip-flops keep their cells, their asynchronous clears go to a tie-high
  net, and each first stage's data pin goes to its reset pin's net. Only M1,
  V1, M2, V2 and M3 change, on four nets.
* The path from each reset pin now ends at the first stage's data pin
  instead of the clears, bounded by its clock's period as before. The
  views of release 1.5 (``make eco3-handoff``,
  ``build/handoff_dense_eco3/``) time it so.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
layout of the ECO, and ``make view-check`` times the ports through each timing model
against flat timing of the routed netlist in the same mode. ``make
dense-handoff`` does both for release 1.2 and writes ``build/handoff_dense/``,
with the same files and the derivative's offset schedule:

==============================  ==============  ====================================================
File                            Corner, mode    Contents
==============================  ==============  ====================================================
``prach.gds``                                   Routed and filled layout with the kit's cell
                                                layouts. The SRAM macros keep only the pins of their
                                                LEF views, because the kit ships no layout for them.
``prach.odb``, ``prach.def``                    The routed database, for flat timing and ECOs
``prach.lef``                                   Outline, every signal pin, the ``VDD`` and ``VSS``
                                                straps on M9 as supply pins, obstructions on M1 to
                                                M7 over the whole block and on the M8 straps
``prach_SS.lib`` and TT, FF     SS, TT, FF      Timing model of the routed block in the function
                                                mode, one file a corner
``prach_shift_SS.lib`` and FF   SS, FF          Timing model of the routed block in scan shift,
                                                one file a corner
``prach.v``                                     Routed netlist with the clock trees and scan chains
``prach.spef``                                  Parasitics extracted from the routed layout
``prach_func_SS.sdc`` and       func, shift at  Stand-alone constraints with the port budgets
TT, FF, and ``prach_shift_*``   SS, TT, FF      resolved to numbers; each names at its head the
                                                corner and the clock arrival that it assumes
``clock_offsets.rst``           SS, FF          The scheduled SRAM clock offsets, the loop
                                                decisions, and their reasons
``MANIFEST.tsv``                                Every file with its corner, its use and its SHA-256
==============================  ==============  ====================================================

Check the files against the manifest before you use them. Each Liberty
model is written in a session of its own, from constraints without the
slow library's driving cells, so that the fast view carries the fast
clock-to-output and hides no hold miss at the chip level. Every model holds
the cell ``prach`` in a library named after its file (``prach_SS``,
``prach_shift_SS``), so load the function models to time the function mode
and the shift models to time scan shift. Figures that rest on the SRAMs'
typical-only timing views are estimates.

A model gives each input pin the whole capacitance of its net, so your
timer computes the driver's delay into one lumped load. Where the pin lies
far from its first cell, as at the scan inputs of release 1.2 (up to 20 fF),
that delay is longer than the driver's delay into the routed wire, which
would read hold too well. The hold tables of every input carry that
excess back, as measured with the budget's ``BUFx4_ASAP7_75t_R`` driver at
the model's corner (up to 5.9 ps at ``scan_in[6]`` in shift mode at SS).
Setup tables keep the lumped load, which is pessimistic. Input by input,
the shift model at SS still reads scan input hold up to 1.8 ps better than
flat timing (1.2 ps with ``BUFx2_ASAP7_75t_R`` drivers), so keep that margin
on scan input hold or time those pins flat.

Placing the block
-----------------

The die is 263.628 x 203.850 um, with the core 2.16 um inside it on every
side. The pins stand on the edge of their interface, on M4 at the west and
east edges and on M5 at the north and south edges:

=======  ======================================================================
Edge     Pins
=======  ======================================================================
West     ``smp_i``, ``smp_q``, ``smp_stream``, ``smp_valid``, ``smp_occasion``
East     ``rpt_data``, ``rpt_valid``, ``rpt_ready``
North    ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
South    ``core_clk``, ``core_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
         ``scan_in``, ``scan_out``
=======  ======================================================================

Place each copy with its west edge toward its front end and its east edge
toward the fronthaul packetizer. Signals inside the block route on M2 to M7,
and M8 and M9 carry its supply grid. The abstract obstructs M1 to M7 over
the whole block and each M8 strap, and gives the M9 straps as supply pins.
Route chip-level signals around the block, or over it on M8 and M9 between
the straps only where your grid leaves those tracks free.

Clocks
------

=============  ==========  ======  ============================================
Clock          Frequency   Pin     Inside the block
=============  ==========  ======  ============================================
``core_clk``   1228.8 MHz  south   Every unit but the ring node, SRAMs on an
                                   early branch
``ring_clk``   100 MHz     north   Ring node and its registers, a tree of its
                                   own at the north-east corner
``scan_clk``   100 MHz     south   Every flip-flop in shift mode, selected by
                                   ``test_mode`` at both tree roots
=============  ==========  ======  ============================================

Drive ``core_clk`` from the sample-rate PLL and ``ring_clk`` from the chip
control clock. The two are asynchronous, and every crossing between them is
synchronized inside the block, so the chip needs no timing between them.

The ``core_clk`` tree of the block reaches its latest flip-flop after the
insertion delay in the *Figures* table, measured at SS from the pin and
taken midway between the early and late derates. The specification limits it
to 350 ps, to match the sibling block. Balance the chip tree to the
``core_clk`` pin of each copy with that figure, or with the mean flip-flop
arrival where you balance to the mean, because the port budgets count from
the mean arrival.

Scheduled offsets
-----------------

The eight SRAM clock pins are clocked early against the block's flip-flops,
82 ps at SS and 55 ps at FF, so that the SRAM read paths have time and the
SRAM inputs meet hold with few buffers. The offset schedule in the hand-off
gives each offset with its reason, and each is met within 15 ps at its
corner (see *Figures*).

The early branch leaves the clock tree beside the ``core_clk`` pin, inside
the block, so the chip sees one clock pin and no offset. Keep it that way:
connect the chip tree to the ``core_clk`` pin only, and do not rebuild or
rebalance the block's tree when you time the chip flat. Flat timing with the
block's SPEF keeps the branch as it was signed off.

Port timing
-----------

The block was closed to these budgets, counted from the mean clock arrival
at its registers:

===================================  ========================================
Ports                                Budget
===================================  ========================================
``smp_*``, ``rpt_ready``             input 360 ps max, 40 ps min (core_clk)
``rpt_data``, ``rpt_valid``          output 330 ps max, 0 min (core_clk)
``ring_in_*``                        input 4.0 ns max, 0 min (ring_clk)
``ring_out_*``                       output 4.0 ns max, 0 min (ring_clk)
all ports, shift mode                3.0 ns in and out (scan_clk)
===================================  ========================================

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 10 fF load. Every data input is registered next to its pin except
``rpt_ready``, which reaches the report output stage directly, so drive it
from a register close to the east edge. Time the real ports at the chip with
the Liberty views, which hold the block's own delays, rather than with the
budgets.

``rpt_valid`` is the output stage's valid register gated by the core reset
synchronizer, and from release 1.5 both are ``core_clk`` registers inside its
budget, so it falls at a ``core_clk`` edge at a reset too. In releases 1.0 to
1.4.1 it goes to 0 as soon as ``core_rst_n`` falls, not at a ``core_clk``
edge, so reset the packetizer's receiving stage with ``core_rst_n`` or treat
that edge as asynchronous. ``ring_out_*`` take their reset values at a
``ring_clk`` edge in every release (see *Changes in release 1.5* for the
edge).

The views of releases 1.0 and 1.1 read -3.88 ps of hold in scan shift at
FF from ``smp_q[15]`` into ``u_ingress.sample_q[15]``, because their
stand-alone SDC and shift models count the tester inputs from a register
7 ps early of the mean clock arrival. If you time scan shift with those
views, give the tester's inputs at least 5 ps more hold than the 3.0 ns
budget. The views of release 1.1.1 count from a register on the mean and
need no extra hold.

Resets
------

Each reset pin is asynchronous and is taken by a two-stage synchronizer in
its own domain, at clock edges:

================  ==========  =======================  ======================  ======================
Pin               Domain      Minimum low time         First edge in reset     First edge that takes
                                                       (release 1.5)           an input after release
================  ==========  =======================  ======================  ======================
``core_rst_n``    core_clk    4 ``core_clk`` cycles    third ``core_clk``      third ``core_clk``
``ring_rst_n``    ring_clk    4 ``ring_clk`` cycles    third ``ring_clk``      fourth ``ring_clk``
================  ==========  =======================  ======================  ======================

Both clocks must run during a reset. The edges in reset count from the first
edge at which the pin is seen low, and :doc:`interface` (*Resets*) gives what
happens at each. The constraints bound the path from each reset pin to its
synchronizer to one period of its clock. A reset of one domain alone is
allowed, and :doc:`interface` says what it does. In test mode each reset pin
asserts its domain's reset directly. Releases 1.0 to 1.4.1 enter the reset
at once (see *Changes in release 1.5*).

Register ring
-------------

Both copies sit on one ring. Connect the ring controller's output to
``ring_in_*`` of the first copy, its ``ring_out_*`` to ``ring_in_*`` of the
second copy, and the second copy's ``ring_out_*`` back to the controller.
Every node decrements the hop count of each frame that it forwards and
executes the frame that reaches it with hop count 0, so you address a copy
by its position:

========================  ==================  ==================================
Frame                     Hop count sent      Hop count back at the controller
========================  ==================  ==================================
For the first copy        0                   254, command bit 7 set
For the second copy       1                   255, command bit 7 set
Beyond the second copy    2 or more           2 less than sent, bit 7 clear
========================  ==================  ==================================

A frame with bit 7 clear at the controller reached no node, and a response
is never executed again. Each node forwards every byte 2 ``ring_clk`` cycles
after it arrives, so a frame comes back 4 ``ring_clk`` cycles after it
left, plus the chip's wires. Leave at least one idle cycle between frames.
The link between the two copies runs from a flip-flop of the first to a
flip-flop of the second on ``ring_clk``. The two 4.0 ns budgets do not add
up to one period for it, because the first copy may take 6.0 ns to its pin
and the second allows its input only 4.0 ns. Time the link at the chip with
both Liberty views and the chip's ``ring_clk`` tree instead.

Power
-----

``VDD`` and ``VSS`` leave the block as straps on M9, 2.0 um wide at a pitch
of 10.8 um for each net, which run north to south across the whole core.
M8 carries the same straps east to west. The strap positions are under
*Figures* and in the abstract.

The static drop of the block was analysed with ideal sources on its M9
straps, one for each bump of the array that the chip is assumed to provide
over the block: a bump on every fourth strap of each net (43.2 um apart) and
every 50 um along it, at these positions in the block's coordinates (um):

=======  ==========================================  ===================
Net      x                                           y
=======  ==========================================  ===================
``VDD``  7.76, 50.96, 94.16, 137.36, 180.56, 223.76  25, 75, 125, 175
``VSS``  25.76, 68.96, 112.16, 155.36, 198.56,       25, 75, 125, 175
         241.76
=======  ==========================================  ===================

The analysis took the SRAM powers of the requirements (6 mW for each
256x256, 3 mW for each 256x128, 2 mW for the 256x64). Provide the same bumps
or a denser array. The specification's limit of 3% per rail holds for the
chip as a whole, and the drop of the bumps and the chip grid adds to the
block's own, so the chip must keep its part within the share that the block
leaves (see *Figures*).

Scan chains
-----------

In shift mode (``test_mode`` and ``scan_en`` at 1) ``scan_clk`` at 100 MHz
clocks every flip-flop, and chain ``i`` shifts from ``scan_in[i]`` to
``scan_out[i]``:

===========  ============  =====================================================
Chains       Clock         Flip-flops
===========  ============  =====================================================
0 to 14      core_clk      The ``core_clk`` flip-flops, in 15 stripes of equal
                           count from west to east; chains 12 to 14 also hold
                           the 71 registers that release 1.1 added
15           ring_clk      The ``ring_clk`` flip-flops of the ring node
===========  ============  =====================================================

No chain crosses a clock domain, so no chain needs a lockup latch. The scan
flip-flop has only an inverted output, so a chain inverts once for every
stage, and a chain of odd length inverts its data. The four reset
synchronizer flip-flops are on no chain. Each ``scan_out`` is gated by
``scan_en`` and is 0 in function mode. Only the shift is timed (the
``shift`` constraints, 3.0 ns in and out at 100 MHz), and no capture mode is
constrained.

Open sign-off item
------------------

The kit's DRC deck flags M4 spacing (rule M4.S.2) at signal pins of the SRAM
macros. The macros' own abstracts end each M4 supply stripe 24 nm from the
signal pin in the same row, so a wire that lands on such a pin stands 24 nm
from the stripe against the rule's 40 nm, and no layout that connects these
macros can meet the rule. The project judges the item a fault of the kit's
SRAM abstracts, which the sign-off command counts as beyond a stock block's.
It stands in ``signoff/pending`` as a ``tool:`` row, so the verdict is
SIGNOFF OPEN. ``scripts/check_macro_pins.py`` stands in for the rule: it
passes only when every marker lies between an SRAM signal pin and the end of
its row's supply stripe. The sign-off deck runs on a fifth of the block's
10 um windows, drawn by a seed. In the default draw and the draws of seeds 2
and 3, every connected pin of that kind that a window held whole carried a
marker, on every layout but release 1.4's (``scripts/macro_pin_windows.py``,
runs 18 and 19 for release 1.0, run 29 for the ECO layout, runs 30 and 31 for
release 1.2, run 34 for release 1.3, run 40 for release 1.5).

Expect the same markers in the chip's DRC at the SRAM pins of both copies,
and judge them the same way. A marker belongs to this item only where it lies
between an SRAM signal pin and the end of that row's supply stripe, and any
other marker is a real fault.

Figures
-------

Figures of release 1.2 (run 31, the derivative ``prach_dense`` of commit
08f63c8), of release 1.1.1 (run 29, the ECO layout of commit 84b1ace) and of
release 1.0 (run 19, commit 9343913):

====================================================  ===================================  ====================================  ====================================
Figure                                                Run 31, release 1.2 (prach_dense)    Run 29, release 1.1.1                 Run 19, release 1.0
====================================================  ===================================  ====================================  ====================================
Die                                                   246.996 x 190.890 um                 263.628 x 203.850 um                  263.628 x 203.850 um
Cells, synthesized and placed (macros apart)          86,285 and 104,823                   86,285 and 107,431                    85,765 and 106,871
``core_clk`` insertion delay at SS (limit 350 ps)     332.1 ps, 360.4 ps late              342.6 ps, 373.5 ps late               342.6 ps, 373.5 ps with late derate
``core_clk`` mean flip-flop arrival, SS and FF        313.6 ps and 216.1 ps                323.5 ps and 223.4 ps                 323.3 ps and 223.2 ps
Skew among flip-flops, SS and FF (limit 80 ps)        33.9 ps and 24.7 ps                  30.9 ps and 24.4 ps                   31.3 ps and 24.3 ps
SRAM offsets at SS (82 ps scheduled)                  81.7 to 93.9 ps                      75.3 to 85.0 ps                       75.0 to 84.8 ps
SRAM offsets at FF (1.2: 61, else 55 scheduled)       59.1 to 69.7 ps                      60.3 to 62.3 ps                       60.1 to 62.2 ps
Setup slack, func, SS / TT / FF                       +22.7 / +141.5 / +200.1 ps           +23.0 / +153.6 / +206.0 ps            +24.0 / +153.3 / +205.3 ps
Hold slack, func, SS / TT / FF                        +27.9 / +16.0 / +7.5 ps              +38.7 / +22.9 / +14.1 ps              +38.7 / +22.9 / +13.9 ps
Setup slack, shift, SS / TT / FF                      +3543.8 / +3684.6 / +3762.5 ps       +3410.4 / +3595.1 / +3696.8 ps        +3410.8 / +3595.4 / +3697.1 ps
Hold slack, shift, SS / TT / FF                       +27.9 / +16.0 / +5.7 ps              +24.1 / +12.2 / +3.8 ps               +24.7 / +16.7 / +3.9 ps
Worst slew at SS (limit 320 ps)                       291.1 ps                             277.7 ps                              277.7 ps
Static drop, worse rail (limit 3%)                    2.09% (14.6 mV)                      1.90% (13.3 mV)                       1.88% (13.2 mV)
Share of the drop limit left to the chip              0.91%                                1.10%                                 1.12% (7.8 mV)
Power on the workload at TT                           89.3 mW                              89.5 mW                               89.4 mW, 62.5 mW of it the SRAMs
Scan chain lengths                                    1,079 (0, 3, 6, 9, 12), 1,080        1,074 (0), 1,075 (1 to 11), 1,096     1,074 (chain 0), 1,075 (chains 1
                                                      (other chains to 14), 1,278 (15)     (12), 1,100 (13, 14), 1,278 (15)      to 14), 1,278 (chain 15)
Chains that invert their data                         0, 3, 6, 9, 12                       1 to 11                               1 to 14
DRC markers (M4.S.2, all at SRAM pins)                168                                  102                                   102
Timing models against flat port timing                within 1.65 ps, 0.28 ps optimistic   within 0.74 ps (model pessimistic)    within 0.71 ps (model pessimistic)
                                                      (run 32; 4.46 ps optimistic in run
                                                      31)
====================================================  ===================================  ====================================  ====================================

Figures of release 1.3 (run 34, ``prach_dense`` with spare cells, commit
2df461d), beside release 1.2's:

====================================================  ===================================  ===================================
Figure                                                Run 34, release 1.3                  Run 31, release 1.2
====================================================  ===================================  ===================================
Die                                                   246.996 x 190.890 um                 246.996 x 190.890 um
Cells, synthesized and placed (macros apart)          86,285 and 107,404 (1,952 spares)    86,285 and 104,823
``core_clk`` insertion delay at SS (limit 350 ps)     337.1 ps, 367.1 ps late              332.1 ps, 360.4 ps late
``core_clk`` mean flip-flop arrival, SS and FF        319.0 ps and 218.6 ps                313.6 ps and 216.1 ps
Skew among flip-flops, SS and FF (limit 80 ps)        39.5 ps and 22.4 ps                  33.9 ps and 24.7 ps
SRAM offsets at SS (82 ps scheduled)                  75.2 to 88.6 ps                      81.7 to 93.9 ps
SRAM offsets at FF (61 ps scheduled)                  54.0 to 65.3 ps                      59.1 to 69.7 ps
Setup slack, func, SS / TT / FF                       +29.6 / +151.7 / +210.3 ps           +22.7 / +141.5 / +200.1 ps
Hold slack, func, SS / TT / FF                        +38.7 / +23.3 / +12.6 ps             +27.9 / +16.0 / +7.5 ps
Setup slack, shift, SS / TT / FF                      +3396.1 / +3591.0 / +3702.2 ps       +3543.8 / +3684.6 / +3762.5 ps
Hold slack, shift, SS / TT / FF                       +38.7 / +23.3 / +5.1 ps              +27.9 / +16.0 / +5.7 ps
Worst slew at SS (limit 320 ps)                       288.3 ps                             291.1 ps
Static drop, worse rail (limit 3%)                    2.09% (14.6 mV)                      2.09% (14.6 mV)
Power on the workload at TT                           89.9 mW                              89.3 mW
Scan chains                                           as in release 1.2                    see the table above
DRC markers (M4.S.2, all at SRAM pins)                180                                  168
Timing models against flat port timing                within 1.84 ps, 1.84 ps optimistic   within 1.65 ps (run 32)
====================================================  ===================================  ===================================

Figures of release 1.4 (run 37, ``prach_dense_eco2``, the metal-only
change of release 1.3, commit d19dd43), beside release 1.3's. Every figure
that the list leaves out is release 1.3's, because cells, placement, clock
tree and upper layers are kept:

====================================================  ===================================  ===================================
Figure                                                Run 37, release 1.4                  Run 34, release 1.3
====================================================  ===================================  ===================================
Setup slack, func, SS / TT / FF                       +27.0 / +151.6 / +210.3 ps           +29.6 / +151.7 / +210.3 ps
Hold slack, func, SS / TT / FF                        +38.7 / +23.3 / +12.6 ps             +38.7 / +23.3 / +12.6 ps
Setup slack, shift, SS / TT / FF                      +3396.0 / +3590.9 / +3702.2 ps       +3396.1 / +3591.0 / +3702.2 ps
Hold slack, shift, SS / TT / FF                       +38.7 / +23.3 / +5.1 ps              +38.7 / +23.3 / +5.1 ps
Worst slew at SS (limit 320 ps)                       288.3 ps                             288.3 ps
Static drop, worse rail (limit 3%)                    2.09% (14.6 mV)                      2.09% (14.6 mV)
Power on the workload at TT                           89.9 mW                              89.9 mW
Wire length                                           804,869 um                           804,123 um
Spare cells used                                      14 of 1,952                          none
DRC markers (M4.S.2, all at SRAM pins)                180                                  180
Timing models against flat port timing                within 1.84 ps, 1.84 ps optimistic   within 1.84 ps, 1.84 ps optimistic
====================================================  ===================================  ===================================

Figures of release 1.5 (run 40, ``prach_dense_eco3``, the metal-only
change of release 1.4, record commit b25f444), beside release 1.4's. Every
figure that the list leaves out is release 1.4's, because cells, placement,
clock tree and every layer from V3 up are kept:

====================================================  ===================================  ===================================
Figure                                                Run 40, release 1.5                  Run 37, release 1.4
====================================================  ===================================  ===================================
Setup slack, func, SS / TT / FF                       +27.0 / +151.7 / +210.3 ps           +27.0 / +151.6 / +210.3 ps
Hold slack, func, SS / TT / FF                        +38.7 / +23.3 / +12.6 ps             +38.7 / +23.3 / +12.6 ps
Setup slack, shift, SS / TT / FF                      +3396.3 / +3591.2 / +3702.5 ps       +3396.0 / +3590.9 / +3702.2 ps
Hold slack, shift, SS / TT / FF                       +38.7 / +23.3 / +5.1 ps              +38.7 / +23.3 / +5.1 ps
``rpt_valid`` output setup at SS                      +111.6 ps, from the core reset       not read
                                                      synchronizer
Static drop, worse rail (limit 3%)                    2.09% (14.6 mV)                      2.09% (14.6 mV)
Power on the workload at TT                           89.9 mW                              89.9 mW
Wire length                                           804,878 um                           804,869 um
Nets rerouted, cells added                            4, none                              33, none (14 spares used)
DRC markers (M4.S.2, all at SRAM pins)                180                                  180
Timing models against flat port timing                within 1.84 ps, 1.84 ps optimistic   within 1.84 ps, 1.84 ps optimistic
====================================================  ===================================  ===================================

Pin positions in the DEF of runs 19 and 29, which are the same, in um from the lower-left corner of the die.
Pins on the south edge are at y = 0.042, on the north edge at y = 203.808,
on the west edge at x = 0.042 and on the east edge at x = 263.586:

==================================  =====  =====  =====================================
Pins                                Edge   Layer  Position (um)
==================================  =====  =====  =====================================
``core_clk``                        south  M5     x 131.820
``scan_clk``                        south  M5     x 159.708
``test_mode``                       south  M5     x 160.140
``core_rst_n``                      south  M5     x 160.572
``scan_en``                         south  M5     x 98.364
``scan_in[0]``                      south  M5     x 0.732
``scan_in[1]`` to ``scan_in[15]``   south  M5     x 249.996 to 262.524
``scan_out``                        south  M5     x 107.004 to 113.484
``ring_in_data``                    north  M5     x 154.524 to 157.548
``ring_in_frame``                   north  M5     x 159.708
``ring_clk``                        north  M5     x 160.140
``ring_out_data``                   north  M5     x 157.980 to 161.868
``ring_out_frame``                  north  M5     x 162.300
``ring_rst_n``                      north  M5     x 162.732
``smp_occasion``                    west   M4     y 112.188
``smp_valid``, ``smp_stream``       west   M4     y 143.292 to 146.316
``smp_i``, ``smp_q``                west   M4     y 155.820 to 182.172
``rpt_data``, ``rpt_valid``,        east   M4     y 72.444 to 126.012
``rpt_ready``
==================================  =====  =====  =====================================

The M9 supply straps are centred at x = 7.76 + 10.8k um (``VDD``) and
4.16 + 10.8k um (``VSS``), k = 0 to 23, and run from y = 2.151 to
201.699 um. The M8 straps below them are centred at y = 7.76 + 10.8k um
(``VDD``) and 4.16 + 10.8k um (``VSS``), k = 0 to 17. The abstract gives
each pin's exact shape.

Pins of release 1.2, in the DEF of run 31, in um from the lower-left corner of the die.
Pins on the south edge are at y = 0.042, on the north edge at y = 190.848,
on the west edge at x = 0.042 and on the east edge at x = 246.954:

==================================  =====  =====  =====================================
Pins                                Edge   Layer  Position (um)
==================================  =====  =====  =====================================
``core_clk``                        south  M5     x 123.468
``scan_clk``                        south  M5     x 138.108
``test_mode``                       south  M5     x 138.540
``core_rst_n``                      south  M5     x 138.972
``scan_en``                         south  M5     x 84.972
``scan_in[0]``, ``scan_in[10]`` to  south  M5     x 0.732 to 3.756, in that order
``scan_in[15]``, ``scan_in[1]``
``scan_in[2]`` to ``scan_in[9]``    south  M5     x 239.628 to 242.652
``scan_out``                        south  M5     x 95.340 to 101.820
``ring_clk``                        north  M5     x 140.700
``ring_in_data``                    north  M5     x 141.132 to 144.156
``ring_in_frame``                   north  M5     x 144.588
``ring_out_data``                   north  M5     x 145.020 to 148.044
``ring_out_frame``                  north  M5     x 148.476
``ring_rst_n``                      north  M5     x 148.908
``smp_stream``, ``smp_i``,          west   M4     y 166.188 to 187.788
``smp_q``, ``smp_valid``,
``smp_occasion``
``rpt_data``, ``rpt_valid``,        east   M4     y 110.460 to 179.148
``rpt_ready``
==================================  =====  =====  =====================================

The M9 supply straps of release 1.2 are centred at x = 7.76 + 10.8k um
(``VDD``, k = 0 to 21) and 4.16 + 10.8k um (``VSS``, k = 0 to 22), and the M8
straps at y = 7.76 + 10.8k um (``VDD``, k = 0 to 16) and 4.16 + 10.8k um
(``VSS``, k = 0 to 17). The abstract gives each pin's exact shape.
