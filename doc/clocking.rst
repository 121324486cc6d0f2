Clocking
========

``core_clk`` clocks every unit but the ring node, and ``ring_clk`` clocks the
ring node. Each enters at its own pin and passes one test clock multiplexer
(``u_core_clock_mux``, ``u_ring_clock_mux``), which selects ``scan_clk`` in
test mode. The decimated rates are clock enables; no clock is generated
inside the block.

core_clk tree
-------------

``core_clk`` enters in the middle of the south edge, below the transform
channel. The port buffer, the multiplexer and one large driver stand beside
the pin, and the driver's wire takes the clock to a row of eight roots at the
centre of the core. Each quadrant of the core gets two roots there: one
drives a trunk to the quadrant's flip-flop tap, and one drives a trunk to a
hub at the middle of the quadrant's clock gates. Each trunk is a single wire
on M6 and M7 under a non-default rule of double width and spacing. The hubs
drive a gate tap for each cell of a 4 by 4 grid, and every gate that drives
more than 200 flip-flops hangs straight on its hub. The tree builder builds
the leaves under each tap and gate. The 91 clock gates are
``ICGx4_ASAP7_75t_SL`` cells, placed in the middle of their flip-flops.

A single trunk from the pin to all four flip-flop taps carried 68 fF of wire,
and its far tap saw the clock 74 ps after the root with a 225 ps slew. Roots
at the centre split every path into two buffered wires of about 100 um, which
brought the insertion delay under the limit and the skew at SS from 44 to
31 ps (``runs/15_clock_and_grid.rst``).

The tree builder balances each tap's subtree but not the subtrees against
each other, so gated flip-flops would arrive one gate later than free ones.
A step after the tree (``flow/clock_balance.tcl``) measures the arrival of
every group of flip-flops, then pads each early group with buffers to within
20 ps of the latest. It runs again on extracted wires after routing.

ring_clk tree
-------------

The ring node's 1,278 flip-flops stand at the north-east corner and get a
small tree of their own from the ``ring_clk`` pin.

Scheduled offsets
-----------------

The eight SRAM clock pins hang on a branch that leaves at the multiplexer
and is padded at its tap, so that all eight move together. After routing the
branch is padded again on extracted wires, with SLVT pads of about 15 ps, and
the count chosen is the one that leaves the macro farthest from the schedule
nearest to it, because the routed arrivals of the eight spread by about
10 ps. They are clocked
early to give the read paths time and to meet hold at the SRAM inputs with
few buffers. An offset made of buffer delay shrinks to about 0.57 of its
slow value at the fast corner, so the schedule states each offset at both
corners. The schedule and its reasons are in ``constraints/clock_offsets.rst``
beside the constraints:

==================================  =======  =======
Clock pins                          SS (ps)  FF (ps)
==================================  =======  =======
``cap_mem`` b0p0, b0p1, b1p0, b1p1  82       55
``prod_mem``                        82       55
``pdp_mem`` 0 and 1                 82       55
``fir_mem``                         82       55
==================================  =======  =======

Each offset must be met within 15 ps of its scheduled value at its corner and
must be at most 100 ps.

The two one-cycle loops that the architecture fixes, the profile read through
the 32-bit saturating add into ``total`` and each CIC integrator's 36-bit add,
have no offset. Their routed setup slack at SS stays above 10 ps without one,
so no time needs to move into them from the paths beside them.
``constraints/clock_offsets.rst`` gives each loop's worst path and slack at SS
and FF, and ``scripts/check_loops.py`` measures them on sign-off's extracted
parasitics and fails if either loop falls under 10 ps at SS.

Limits
------

=====================================================  =========  ==========
Figure                                                 Limit      Plan
=====================================================  =========  ==========
Insertion delay of ``core_clk`` at SS                  350 ps     250 to 300
Skew among flip-flops with no scheduled offset         80 ps      60 or less
Scheduled offset, at its corner                        100 ps     82 at SS
Clock-pin slew at the typical corner (sign-off)        60 ps
=====================================================  =========  ==========

``scripts/check_clocks.py`` measures the insertion delay, the skew and each
offset at SS and FF, each corner in a session of its own, on the extracted
parasitics of the routed layout. The measured figures are in the README's
table and in ``runs/``.

The check also takes the timer's list of drivers that the parasitics leave
out. It fails when such a driver is on a clock net or drives a clock pin that
it measures, and prints those drivers, because the timer would take that wire
as one without resistance or capacitance. The others are counted by class
(outputs that drive no load, unconnected outputs, tie cells, ports), and the
check goes on. A list that cannot be read fails the check.

The insertion delay is the latest flip-flop's clock arrival taken midway
between the early (0.95) and the late (1.05) derate, which equals the
underated arrival. The port budgets of the constraints take clock arrivals the
same way, and the sibling block's figure is matched on that basis. At the late
derate alone the same flip-flop arrives about 9% later. In run 16 the latest
flip-flop (``u_processor.u_combiner.save[3][1][29]``) arrived at 342.6 ps
midway and 373.5 ps at the late derate, against the limit of 350 ps.

Threshold voltages
------------------

Flip-flops are LVT, and the clock buffers and clock gates of the ``core_clk``
tree are SLVT, which they need to stay within the insertion delay. Logic is
RVT and LVT, and SLVT is used only where timing needs it. The SLVT share stays
at most 25% of instances (the radio unit's leakage budget). Hold repair uses the RVT delay cells ``HB1xp67`` to
``HB4xp67``, which the platform bars by default with every other ``*xp*``
cell; the layout stages free them, because they take less area than buffers
for the same delay.

Minimum reset length
--------------------

A synchronous reset needs clock edges, so every clock-gate wrapper ORs its
domain's synchronized reset into the gate's enable. From release 1.5 the
reset synchronizer raises its output after the second edge at which the pin
is seen low and drops it after the second edge at which the pin is seen
high, so the output is high for as many edges as the pin is seen low. The
gate's latch passes the raised enable before the next edge, so a register
behind a gate takes the reset at the same edges as one without. A pin held
low for 4 cycles of its clock, the minimum (see :doc:`interface`), gives
every register 4 edges in reset, or 3 where the fall and the rise come
within the first stage's setup time of an edge. In releases 1.0 to
1.4.1 the synchronizer asserts its output at once and holds it for two
edges after the pin rises.
