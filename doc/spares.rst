Derivative prach_dense: spare cells
===================================

Release 1.3 of ``prach_dense`` carries spare cells in its base layers, so
that a small functional fix can later be made by changing metal and vias
alone. The function, netlist, outline, macros, pins, clocks, modes and
targets are those of release 1.2 (:doc:`derivative`). The spares are placed
by the flow stage ``spares`` (``flow/spares.tcl``) between scan stitching
and detailed placement, which runs only where ``FLOW_SPARES`` is 1; the
derivative's flow sets it, and ``make dense-gds DENSE_SPARES=`` still builds
release 1.2. The figures below come from the layout of run 33
(``runs/33_spare_cells.rst``) unless the text derives them.

What a fix needs
----------------

A fix in metal changes the wiring of existing cells and connects spare cells
in their place. It can add logic, but not a new cell, a new clock buffer or a
new tie cell. The changes that are most likely after release are of the kind
that the release 1.1 ECO made: a missed condition in the detector's threshold
comparison or in the report queue's hand-shake, a field of the combiner's
peak search, or a decode of the ring node's configuration registers. Each
takes a few gates (a term of an AND-OR, an inverted enable, a select) and at
most one or two registers. The spare mix is therefore a set of small gates
from which any such function can be built, two flip-flops, and two buffer
strengths for a longer wire or a hold delay, grouped in islands so that one
island holds the logic of a small fix.

A fix to a configuration field needs more. The specification keeps each
configuration bit in four registers: the write staging, pending and hold
copies on ``ring_clk`` in the ring node and the armed copy on ``core_clk``.
A spare flip-flop hangs on its domain's ungated root (see below), so each
copy also needs a load-enable mux (an ``AO22x1`` and an inverter), and the
flip-flop's inverted output an inverter. One new configuration bit
therefore takes three ``ring_clk`` flip-flops from the ring region's eight
islands (16 spare flip-flops in all), one ``core_clk`` flip-flop from an
island beside the configuration copy, four muxes from four islands, and
the crossing's hold buffers (see below). The ring region's islands allow
about five such bits.

Mix
---

Every island holds the same 16 cells. The gates are LVT, the flavour of the
flow's flip-flops and clock buffers, because a spare must drive an island's
wire that the original path never had (see the next section). The tie cells
are RVT, the flavour with the lowest leakage, because their speed does not
matter.

=================  =======================  =========  ======  ==========  ================================
Kind (name part)   Cell                     Per        Total   Area (um2)  Use
                                            island
=================  =======================  =========  ======  ==========  ================================
``nand2``          ``NAND2x1_ASAP7_75t_L``  2          244     21.3        any function, with ``nor2``
``nor2``           ``NOR2x1_ASAP7_75t_L``   2          244     21.3        any function, with ``nand2``
``inv``            ``INVx1_ASAP7_75t_L``    2          244     10.7        inversion, the mux select
``aoi21``          ``AOI21x1_ASAP7_75t_L``  1          122     14.2        AND-OR terms
``oai21``          ``OAI21x1_ASAP7_75t_L``  1          122     14.2        OR-AND terms
``mux``            ``AO22x1_ASAP7_75t_L``   1          122     16.0        two-to-one mux with an ``inv``
``buf2``           ``BUFx2_ASAP7_75t_L``    1          122     8.9         hold delay, short wire
``buf4``           ``BUFx4_ASAP7_75t_L``    1          122     12.5        long wire, high fan-out
``flop``           ``SDFHx1_ASAP7_75t_L``   2          244     88.9        a new register bit
``tie``            ``TIELOx1_ASAP7_75t_R``  3          366     16.0        the spares' inputs
=================  =======================  =========  ======  ==========  ================================

The kit has no two-to-one mux cell, so an ``AO22x1`` with one of the
island's inverters on the select serves. The 122 islands hold 1,952 cells
and 224.1 um2, 1.56% of the other standard cells' area at placement
(14,345.2 um2) and 1.45% of it in the routed layout (15,443.8 um2 without
the spares). That is within the usual 1 to 2%, and it is set by the island pitch
below, not chosen as a share.

Island pitch
------------

The pitch follows from the longest wire that a fix can afford at SS. A spare
gate inserted into a path adds its own delay and two wires: from the source
net to the island, which loads the original driver, and from the island back
to the load, which the spare drives. The table gives the delay of a spare
driving a wire of the given length and one 0.6 fF input at SS, with the
kit's signal wire estimate (32.3 ohm/um, 0.173 fF/um) and a 30 ps input
slew, from the Liberty tables:

=============  ======  ======  ======  ======  ======
Spare, SS      0 um    10 um   20 um   30 um   40 um
=============  ======  ======  ======  ======  ======
``NAND2x1``    18.5    28.7    38.7    49.1    60.0
``INVx1``      12.8    24.1    34.3    44.7    55.6
``AO22x1``     33.5    43.0    51.5    60.8    71.8
``BUFx2``      26.1    31.0    36.1    41.5    47.3
``BUFx4``      34.2    37.3    40.9    45.1    49.4
``SDFHx1``     56.4    69.7    81.3    93.0    104.2
=============  ======  ======  ======  ======  ======

(ps, gate and wire; ``SDFHx1`` from its clock at a 20 ps clock slew.) The
wire in from the source costs a size-1 source 20 to 22 ps more at 20 um,
and the spare then sees a slew of about 57 ps, not 30 ps. Carried through
with those slews, one spare gate 20 um from its source and its load costs
about 68 ps at SS, and an AND term, which takes a NAND and an inverter
because the mix has no AND cell, 81 to 95 ps; at 10 um the same term costs
56 to 64 ps. A fix is therefore budgeted at 100 ps of setup at SS for a
term built 20 um away, and 75 ps within 14 um.

The islands stand on a grid of 13 columns by 10 rows over the core,
18.67 um by 18.66 um apart, so that the farthest point of a grid cell is
18.7 um from its centre and no cell is more than 20 um (Manhattan) from a
spare of each kind. An island whose centre falls in a keep-out moves to the
nearest free spot within 9 um, or is dropped where none is free (inside the
macros): 92 of the 130 grid islands are placed.

Where a fix is most likely, islands also stand at the middle of each grid
cell's edges inside the core:

* the detector and report queue, in the strip between the profile macros'
  pin channel and the core's east edge (0.93 to 1.0 of the core's width);
* the combiner, between the east capture and profile macros (0.58 to 0.93 of
  the width, 0.34 to 0.58 of the height);
* the ring node's region (0.55 to 0.66 by 0.82 to 1.0), which holds its
  configuration registers.

These zones add 30 islands, which shorten the reach in the combiner's zone
but not at every edge of the other two. The placement check measures the
largest Manhattan distance from any standard cell to the nearest spare of
each kind and fails above 20 um. In run 33:

=======================  ===============  ==========================================
Cells                    Largest reach    Register endpoints with 100 ps of setup
                                          slack at SS
=======================  ===============  ==========================================
Whole core               19.7 um          --
Detector, report queue   19.3 um          94.1% of 1,693 and 86.5% of 526
Combiner                 13.9 um          76.6% of 1,368
Ring region              18.2 um          every ``ring_clk`` endpoint (10 ns period)
=======================  ===============  ==========================================

A fix on an endpoint with less slack must build its term ahead of the slow
part of the cone, use an AOI or OAI on inverted inputs (65 to 79 ps at
20 um), or drive the long wire with the ``buf4``. The mix has no AND2 or
OR2 cell, which would save about 20 ps on a term; that is left to the next
revision of the base layers.

Keep-outs
---------

No island stands in a macro's 2 um halo or in the 6 um pin channel beyond
it, where the macro inputs' hold buffers go, nor within 1 um of the core's
edge. The band from 10 um below to 6 um above the ring region's south edge,
4 um wider than the region on each side, holds no island either (the stage
keeps each keep-out 1 um wider, since legalisation can move a cell that
far): it held the
tightest window of release 1.2's global route, 121% at (143.6, 153.9 um),
where the hold register's 349 bits leave the region. The islands next to the
macros' pin channels add 0.9 to 2.1% to the cell density of the 10 um strip
beyond each channel, whose cells fill 69 to 77% of it in run 33. The gaps
between stacked macros carry islands too: 64% of the west capture gap is
filled (1.2% spares), 67% of the east one (3.2%) and 70% of the profile
gap (3.6%).

The ring region is an inclusive region whose cells the placer keeps
together; the eight islands inside it join the region's group, so they
count in its fill. The region reaches 5.6 um into the pin channel of the
upper east capture macro (x 156.7 to 162.3 um), a fault of the derivative's
floorplan that the spares do not change; the macro's input hold is met in
sign-off.

Inputs and outputs
------------------

Every input of a spare is tied low by a tie cell of its own island, and every
output is left open, so that a fix needs no cut of a live net to free a
spare. Each island has three ``TIELOx1``, each on a net of its own
(``spare_NNN_tie_net_K``): one for the two flip-flops and the mux (10
inputs), one for the AOI, OAI and NANDs (10) and one for the NORs, inverters
and buffers (8). A fix that frees an input cuts its via to the tie net and
leaves the tie cell on its other inputs. Inputs held low keep each gate in a
known state: a NAND's, NOR's, AOI's, OAI's and inverter's output is held
high, an AO22's and a buffer's low, and the flip-flop loads 0. A fix that
needs a logic 1, for a free input of a partly used NAND, AOI or mux, takes
it from the output of an unused inverter or NAND of the island, which the
tie already holds high; the islands have no tie-high cell.

Flip-flops: clock and scan
--------------------------

A spare flip-flop hangs on the root clock net of its domain behind the clock
mux, so that the tree builder places it in the tree as a sink, balanced with
its neighbours: ``core_clk`` in every island but those in the ring region,
whose flip-flops take ``ring_clk``. A fix that puts one to use then needs no
clock wire and no new clock buffer, which a change in metal cannot add. In
run 33 the spare flip-flops' clock arrives between 334.5 and 354.0 ps at SS
under the late derate (mean 347.3 ps), inside the spread of the functional
flip-flops (323.5 to 367.1 ps, mean 347.8 ps). The insertion delay that the
target limits is taken midway between the derates (see the clocking
document): 337.1 ps at SS with the spares. The tree's checks count them as sinks, as they
are. The cost is their clock pins' power (see the chip's view below).

A clock pin tied low would leave the tree as in release 1.2, but a fix
would then have to wire the pin to a leaf net of the tree, whose other sinks
would see the added load late and unbalanced; that was not chosen.

The spares are in no scan chain: D, SI and SE are tied low. A chain through
them would shift a constant and lengthen the chains of release 1.2. A fix
that puts a flip-flop to use can stitch it into the nearest chain in metal by
moving SI and SE to the chain and the scan enable; the chain's length then
changes, so the scan patterns and the scan check's expected lengths must be
regenerated with the fix.

Hold of a new register path
---------------------------

A used spare flip-flop fed by a neighbour within an island's reach launches
with ``SDFHx1``'s 31 to 44 ps clock-to-output at FF over 0 to 20 um, against
the 8 ps hold uncertainty, the flip-flop's hold time and the local skew. The
spread above is the whole tree's; the skew between two flip-flops 20 um
apart on the same branch is a fraction of it. Where the timing of the fix
shows less than the hold margin, a ``buf2`` adds 13 to 19 ps at FF.

A path from the ring node into the core is the tightest hold class of the
block in shift mode, where ``scan_clk`` clocks both sides through different
trees (the configuration crossing). Ring and core flip-flops share no
branch, so the local-skew argument does not hold there. A new crossing bit
takes 40 to 54 ps from clock to the core's input at FF and can need up to
about 72 ps (5 ps hold, 8 ps uncertainty, the trees' offset and the clock's
derate), so such a fix plans on two spare buffers in the path and is
checked against the routed shift repair's margin (8 ps at FF).

How the flow keeps them
-----------------------

* The ``spares`` stage places each island's cells in two rows, legalises the
  whole placement once, and then sets every spare FIRM, so that the detailed
  placements of the later stages (placement repair, the tree, global route,
  the routed repairs) leave them where they are.
* Each island in the ring region joins the region's group, so that the
  placer may keep it there.
* Gates, tie cells and tie nets are dont_touch, so that repair neither sizes
  nor buffers them. The flip-flops are not: the tree builder stops on a
  dont_touch sink. They have no timing path (their data inputs are constant
  and QN is open), so repair has nothing to change on them.
* The router fills the gaps around them with fillers as elsewhere.

How the project's checks count them
-----------------------------------

=======================  =====================================================================
Check                    Spares
=======================  =====================================================================
Placement                counted by kind against this plan; the largest distance from any
                         standard cell to the nearest spare of each kind, at most 20 um; tied
                         inputs and open outputs (``scripts/check_placed.py --spares``)
Hold-buffer share        left out of the standard-cell area, since the share measures the
                         function's cells (``scripts/check_cells.py``)
SLVT share               left out of the instance count, for the same reason; none is SLVT
Utilization              64.01% at the floorplan, the function's netlist, as the target asks;
                         64.50% with the spares' area, and the routed layout with and
                         without them
Scan                     left out of the chains' flip-flop count, since they are in none
                         (``scripts/scan_shift.py``)
Clock tree and skew      counted as sinks of their root clock
=======================  =====================================================================

The checks find the spares by name. A fix that puts a spare to use keeps the
name, so the fix must list its used spares: the hold-buffer and scan counts
would otherwise leave a used buffer or a stitched flip-flop out, and the
placement check would fail on its connected inputs. The list is the fix's
table of moved pins (``eco/eco2_spares.tsv`` for release 1.4), with one row
for each pin and the columns instance, pin, old net and new net (``-`` for an
output that had no net). Its instances whose names begin with ``spare_`` are
the used spares. You give the table to each check with ``--used-spares``,
and the checks change as follows:

=======================  =====================================================================
Check                    With the table of used spares
=======================  =====================================================================
Placement                expects each kind's count less its used spares, and checks the unused
                         spares as above; every pin of the table must be on its new net, and
                         no input of a used spare may stay on a tie net unless the table puts
                         it there; the reach of the remaining spares is reported beside that
                         of every spare, whole core and each zone above, and a reach over
                         20 um is reported as a finding, not a failure
Hold-buffer share        used spares count as function cells
SLVT share               used spares count as function cells
Scan                     a used spare flip-flop counts as a scan flip-flop and must be in a
                         chain
=======================  =====================================================================

Every check stops on a table that it cannot read, on a row without exactly
four fields and on an instance that the layout lacks. The limit of 20 um
applies to the base layers at placement. After a fix the figures show how
much of the spare coverage the fix used, so they are reported and not
failed. A fix in metal has no placed DEF, so the placement check reads the
routed DEF with ``--no-chains``, because its chain trace stops at the ports,
which are buffered after the tree. The scan check traces the chains in the
netlist instead. On a routed DEF the reach also covers the cells that the
routed repairs added, so it can exceed the figure at placement.
``make own-checks-eco2`` runs these checks on the layout of release 1.4, each
also on a bad input (``used-spare-checks`` in ``mk/checks.mk``).

What the chip sees
------------------

The outline, the pins and their places, the supply straps and the abstract's
pins are those of release 1.2. The timing models and constraints are written
from the new layout as before. Every instance name of a spare begins with
``spare_``, so that a later fix and its frozen-layout table can find them by
query. The spares leak 19.0 nW an island at TT by the Liberty tables, in
the state with every input low and over both supply pins (199 nW at SS),
2.3 uW in all at TT, against the block's 89.3 mW on the workload of
release 1.2. Their
244 clock pins take a share of the clock tree's power, which the power figure
of run 34 includes.
