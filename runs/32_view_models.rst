Hand-off views of the derivative: input drive in the models
===========================================================

Release 1.2 left two open items in the views of ``prach_dense`` (run 31,
*Hand-off views*). The shift model at SS read the scan inputs' hold 4.46 ps
better than flat timing, and the read-back bound of the stand-alone
constraints had been widened to 1.5 ps. Both were traced on the routed layout
of release 1.2, rebuilt with ``make dense-handoff FLOW_THREADS=4`` in a clean
clone (the derivative's layout, the ECO's netlist and then the views).

Scan input hold through the shift model
---------------------------------------

The worst scan input is ``scan_in[5]``, whose pin lies at the east end of
the south edge while its port buffer stands 105 um to the west. The pin's
net carries 16.3 fF, where the scan inputs of release 1.1.1 carried 0.5 to
2.4 fF. Flat timing with ``prach_shift_SS.sdc``:

.. code-block:: text

     Cap     Slew    Delay     Time   Description
   16.318   61.366   20.130  312.516 v scan_in[5] (in)
            71.963   12.580  325.096 v port_scan_in_5_7124/A (BUFx3_ASAP7_75t_R)
            64.460   10.527  394.386 v u_fir.u_mac.accumulator[41]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    2.587   19.813    5.492    5.492 ^ scan_clk (in)
            14.030    1.038  341.934 ^ u_fir.u_mac.accumulator[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      4.261  354.194   library hold time
                              40.191   slack (MET)

Through the model, with the same constraints:

.. code-block:: text

   16.318   53.091   25.132  317.518 v scan_in[5] (in)
            53.091    0.000  317.518 v u_prach/scan_in[5] (prach)
    2.587   20.079    5.592    5.592 ^ scan_clk (in)
                    259.279  272.871   library hold time
                              44.648   slack (MET)

The clock edge reaches the model's pin 0.10 ps later than flat, and the
model's hold time is 0.45 ps larger than the flat path gives from the pins
(336.442 - 81.870 + 4.261 = 258.833 ps). Neither is the cause. The driving
cell is: through the model, ``BUFx4`` drives the pin's 16.3 fF as one
capacitance and takes 25.13 ps, where it takes 20.13 ps into the routed
wire, whose resistance shields the far part of it. The model's hold table
holds the wire's own delay already, so the top counts the far part twice.
The excess of the driver at each input, through the model less flat, tracks
the hold difference at every input of the shift model at SS:

=================  ==============  ==============
Input              Drive excess    Hold, model less flat
=================  ==============  ==============
``scan_in[6]``     +5.85 ps        +4.58 ps
``scan_in[5]``     +5.00 ps        +4.46 ps
``scan_in[12]``    +4.43 ps        +6.17 ps
``scan_in[2]``     +2.44 ps        +4.00 ps
``ring_rst_n``     +0.64 ps        +0.72 ps
``smp_*``          below 0.01 ps   -0.11 to -0.15 ps
=================  ==============  ==============

The hold tables of the model are faithful to the netlist: flat timing of
``scan_in[12]`` with an ideal 40.67 ps edge at the pin gives a hold time of
240.45 ps from the pins, and the model's table gives 240.56 ps at that
slew.

Fix. Each model is first written as before, into ``VIEW_WORK/raw``. The
view check's sessions now also write the early arrival of each edge at every
input port, flat and through the written model, with the stand-alone
constraints of the model's mode and corner, that is, with the budget's
``BUFx4`` driver. ``scripts/view_hold_drive.py`` adds each input's excess
for each data edge to its hold tables, and the result is the model of the
hand-off. Setup tables keep the lumped load, which is pessimistic there.
``scan_in[5]`` now reads 264.281 ps of hold time and +39.646 ps of slack,
0.55 ps below flat timing.

Largest difference of the model from flat timing in each check (``make
dense-handoff``, ``build/views_dense/view_check.rst``; positive: the model
reads better):

===========  ======================================  ===========================================
Check        Release 1.2 views (run 31)              These views
===========  ======================================  ===========================================
func SS      -0.79 ps, ring out setup (most          -0.79 ps, ring out setup (most optimistic
             optimistic +0.12, ring in hold)         +0.10, samples setup)
func TT      -0.59 ps, ring out setup (+0.09)        -0.59 ps, ring out setup (+0.09)
func FF      -0.25 ps, ring out setup (+0.06)        -0.25 ps, ring out setup (+0.06)
shift SS     +4.46 ps, scan in hold                  -1.65 ps, resets setup (most optimistic
                                                     +0.28, resets hold; scan in hold -0.55)
shift FF     -1.19 ps, scan in setup (+1.18,         -1.19 ps, scan in setup (most optimistic
             scan in hold)                           +0.12, scan out setup; scan in hold -0.39)
===========  ======================================  ===========================================

What is left. The check compares the worst slack of each interface. Input by
input, the shift model at SS still reads hold up to 1.74 ps better than
flat timing (``scan_in[12]``, falling data; ``scan_in[2]`` +1.57 ps,
``scan_in[3]`` +1.37 ps), and at FF up to 0.86 ps (``scan_in[3]``). The
model looks the table up at the slew of the lumped load (40.67 ps for
``scan_in[12]``), and the real driver's edge through the wire, reported at
47.17 ps on the pin, reaches the flip-flop 1.9 ps earlier than an ideal edge
of 40.67 ps does. The correction is measured with the budget's ``BUFx4``.
With ``BUFx2`` at every input instead, the excess grows by up to 0.8 ps
(``scan_in[6]``, 6.67 ps), and the corrected shift model at SS reads each
input's hold at most 1.16 ps better than flat timing (``scan_in[12]``), the
scan inputs' worst at +45.09 ps against +45.12 ps flat. The input-to-output
arcs of the shift model (``core_rst_n`` to ``rpt_valid``) keep their early
delays.

Read-back of the stand-alone constraints
----------------------------------------

The bound of ``scripts/compare_slacks.py`` stays at 1.5 ps. The
difference is ``ring_rst_n`` removal at the reset synchronizer in shift
mode, 1.122 ps at TT and 0.35 ps at SS and FF; every other port reads back
within 0.002 ps. Reported with ``-fields {slew cap}`` in both sessions at TT,
the path, its arrivals and its clock slew are the same, and the check is
not:

.. code-block:: text

   project constraints   31.134    0.070  421.498 ^ u_ring_reset_sync.stages[1]$_DFF_PN0_/RESETN
                                  25.784  295.185   library removal time
                                          126.313   slack (MET)
   written constraints   31.134    0.070  421.498 ^ u_ring_reset_sync.stages[1]$_DFF_PN0_/RESETN
                                  24.662  294.063   library removal time
                                          127.435   slack (MET)

The cell's removal table at the clock slew of 14.69 ps gives 24.662 ps at
31.13 ps of data slew, the early slew at ``RESETN``, and 25.784 ps at 37.02 ps,
its late slew. The recovery check of the same pin shows the mirror image
(17.264 ps with the project's constraints, 17.694 ps read back, both paths at
37.02 ps on the pin). For an input launched from the reference register, the
router's timer times the asynchronous checks at the data slew of the other
analysis. The hold checks of the same input, at the D pins of the ring node,
agree to 0.001 ps. A number in the written constraints cannot reproduce that
choice, and making the early and late slews at ``RESETN`` equal would change
the timing of the block, so the bound was not lowered. ``make view-sdc-fails``
still fails on the budget misread by 20 ps (``rpt_ready`` setup, 25.698 ps
against 5.698 ps).

Largest read-back difference of each file, before and after this change
(they are equal, since the constraints did not change):

===========  ===================================
Constraints  Largest difference
===========  ===================================
func SS      0.002 ps (``smp_q[6]`` setup)
func TT      0.001 ps (``ring_in_data[0]`` setup)
func FF      0.001 ps (``ring_in_data[1]`` setup)
shift SS     0.350 ps (``ring_rst_n`` hold)
shift TT     1.122 ps (``ring_rst_n`` hold)
shift FF     0.348 ps (``ring_rst_n`` hold)
===========  ===================================

What was run
------------

* ``make dense-handoff FLOW_THREADS=4``, before and after the change, and
  ``make view-sdc-fails handoff-fails view-check-fails HANDOFF_LAYOUT=build/dense
  HANDOFF=build/handoff_dense VIEW_WORK=build/views_dense
  HANDOFF_SCHEDULE=constraints/clock_offsets_dense.rst`` after it: every bad
  input was caught (the misread budget, the missing abstract and empty
  models, the FF model at SS with 8 interfaces failing, the shift model cut
  by a fifth with 7). The models written into ``raw`` are the models of run
  31 byte for byte.
* ``make handoff view-check FLOW_THREADS=4`` on the ECO layout of release
  1.1.1, after the change, in 9 minutes with the layout. Its largest drive
  excess is 0.11 ps (``scan_in[0]``), every interface moved by at most
  0.1 ps, and the most optimistic reading fell from +0.26 to +0.16 ps
  (resets hold, shift mode at SS). ``view_compare: PASS``.
* The path reports above, and the inputs one by one with ``BUFx4`` and with
  ``BUFx2`` drivers, in sessions of their own on the hand-off files.

Not run: sign-off, and the views of release 1.0. The per-input figures come
from those sessions, not from ``make view-check``, which compares interfaces.
