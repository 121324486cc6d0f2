Run 33: spare cells in the derivative's base layers
===================================================

The derivative ``prach_dense`` was rebuilt with the spare-cell stage of
:doc:`../doc/spares` (``FLOW_SPARES=1``) from the same netlist, outline,
floorplan and settings as release 1.2. Each layout below was built by ``make
dense-gds dense-layout FLOW_THREADS=8`` from the working tree named, and
judged at placement and global route before routing; the last two were
signed off in part (``signoff run signoff/prach_dense.toml --only ... -j 8``).

Trials
------

Trial 1 put 100 islands on a 20 um grid. Its placement gave +28.1 ps of
setup at SS (release 1.2: +27.1 ps) and global routing ended without
overflow, its tightest window again at the ring region's south edge (121%).
The east strip of the detector and report queue got no extra island, because
the grid's cell corners there fall on the core's edge, and a cell at the east
edge lay 20.2 um from the nearest ``aoi21``; the check caught it. Trial 2
took the middle of each grid cell's edge in the likely zones instead (122
islands, 13 by 10 grid) and met the reach (19.4 um at most).

Trial 2's routed layout missed functional setup by 24.2 ps at SS on
``rpt_ready`` to the report queue's data registers. The routed shift repair
had padded those capture pins for shift hold with one ``HB3xp67`` each:

::

   360.0  693.4 ^ input external delay
     1.8  695.2 ^ rpt_ready (in)
   ...
    77.5 1066.3 ^ hold22621/Y (HB3xp67_ASAP7_75t_R)
         -24.2   slack (VIOLATED)

The port paths missed shift hold by a few ps, because the spare flip-flops
moved the tree's reference register for the port budget (arrival 194.4 ps
at FF against 197.9 ps in release 1.2) and the report queue's clock arrives
2 ps later. The fix pads a port's capture pin with ``HB1xp67`` (about 20 ps
at FF, 40 ps at SS) in the derivative's flow (``FLOW_PORT_PAD_CELL``,
``FLOW_PORT_PAD_STEP``); registers keep ``HB3xp67``. The flow's setup
returned to +20.0 ps.

Sign-off's timing on that layout then failed shift hold at FF by 4.8 ps on
the configuration crossing ``ring_set[154]`` to ``armed[154]``. The fifth
and last round of the routed shift repair had repaired three slew misses
after its hold check, and that resizing cost the crossing its hold; the
flow's own extraction read -0.6 ps at the end. The repair now runs up to
eight rounds in the derivative's flow, so that every slew repair is followed
by a hold check; it converged after six. Sign-off's ``slack`` then passed
(45 of 45 items), with ``structure``, ``equiv``, ``lvs``, ``crossings``,
``electrical``, ``clocks``, ``sdc``, ``placement`` and ``routing`` (``--out
build/signoff/sp_t2``).

The placement check, extended to the keep-outs, failed that layout on 11
spare cells that legalisation had moved up to 0.6 um into a pin channel of
the east capture macros or into the ring region's band. The stage now keeps
each keep-out 1 um wider (trial 3), and the check passes with none inside.

Trial 3
-------

Trial 3 (commit 5b60ab3 with 2df461d, which only defines a variable of the
release flows) is the layout of release 1.3; its final DEF (``ef52f201...``)
is the one the record run rebuilds.

=====================================  ==========================  ====================  ==========================
Figure                                 Release 1.2                 Trial 2               Trial 3
=====================================  ==========================  ====================  ==========================
Islands, spare cells, area             --                          122, 1,952            122, 1,952, 224.1 um2
Largest reach to a spare of each kind  --                          19.4 um               19.7 um
Spares in a halo, channel or band      --                          11                    0
Setup at placement, SS                 +27.1 ps                    +28.1 ps              +31.4 ps
Global-route overflow, tightest        0, 121%                     0, 121%               0, 122%
Setup func SS / TT / FF, sign-off      +22.7 / +141.5 / +200.1 ps  +25.8 ps at SS        +29.6 / +151.7 / +210.3 ps
Hold func SS / TT / FF, sign-off       +27.9 / +16.0 / +7.5 ps     --                    +38.7 / +23.3 / +12.6 ps
Hold shift FF, sign-off                +5.7 ps                     -4.8 ps, then a pass  +5.1 ps
Insertion delay at SS                  332.1 ps                    --                    337.1 ps
Skew SS / FF                           33.9 / 24.7 ps              --                    39.5 / 22.4 ps
Hold buffers, SLVT                     5.09%, 4.91%                5.02%, 4.1% (flow)    5.40%, 4.03%
=====================================  ==========================  ====================  ==========================

Trial 3's sign-off figures come from ``--only slack,electrical,clocks,goals``
(``build/signoff/sp_t3``; ``goals`` cannot be judged in a partial run), its
own-check figures from ``check-clocks`` and ``check-cells`` without
sign-off's parasitics. Its global route's tightest window moved to (128.8,
106.0 um), north of the engine channel, at 122%; the ring region's south
edge holds no island. The whole run is the record run of release 1.3
(``runs/34_release_1_3.rst``).

The placed picture with the islands framed (``make dense-spares-picture``):

.. image:: ../doc/images/prach_dense_spares.png

Release 1.2 from main
---------------------

``make dense-gds DENSE_SPARES= DENSE=build/dense_1_2 FLOW_THREADS=8`` from
the working tree of the spare stage rebuilt release 1.2's final DEF
(``b20cea2d...``), so the spare stage and the new settings change nothing
where they are off.

Not run here
------------

The DRC draws of the spare layout and the power and drop figures belong to
the record run. The first record attempt (clean clone of 5b60ab3) stopped
after four minutes: the release flows read an undefined port pad step in the
shift repair, which 2df461d defines.
