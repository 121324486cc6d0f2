First routed layout and sign-off's view of it
=============================================

The first tree (one trunk, gates on quadrant taps) was taken through repair,
global and detailed routing. Global routing had no overflow (15% of the
tracks used, the tightest spot 117% at the north edge above ``prod_mem``).
Detailed routing left two markers, both on the ``core_clk`` pin:

.. code-block:: text

   violation type: RightWayOnGridOnly  srcs: net:core_clk  bbox = (131.7840, -0.0960) - (131.8320, 0.0960) on Layer M5
   violation type: Width Table         srcs: net:core_clk  bbox = (131.7840, -0.0960) - (131.8320, 0.0960) on Layer M5

The floorplan draws that pin 48 nm wide, off the M5 tracks and centred on the
die edge. The clock tree stage now redraws it at the M5 width on the nearest
track, inside the die, and the router finishes with no marker.

A first routed repair stage repaired on estimated wires, found one cell to
change and routed again. The incremental route then ended with 9,277 markers
(6,771 metal spacing, 2,286 corner spacing). The stage now extracts first and
routes again only when the extracted slack or the macro offset asks for it.

``signoff run --only slack,electrical,clocks`` on that layout:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst _123786_/A1 0.3772 ns (at most 0.32)
   fail port_buffers: 39 ports meet logic with no buffer or pad between: core_clk, ring_clk, ring_in_data[1] ...
   fail removal/shift/SS: -0.044012 ns, core_rst_n to u_core_reset_sync.stages[0]$_DFF_PN0_/RESETN
   fail hold/shift/SS: -0.13088 ns, u_ring_node.ring_ack$_SDFF_PP0_/QN to u_config_sync.u_handshake_sync.first_stage[0]$_SDFF_PP0_/D; 399 of 36376 endpoints miss
   fail output_hold/shift/FF: -0.026549 ns, u_ring_node.ring_out_data[6]$_SDFF_PP0_/QN to ring_out_data[6]
   PASS  clocks       13 of 13 items passed

Functional timing passed at all three corners. The misses were fixed as
follows:

* In shift mode ``scan_clk`` drives both trees, so the crossings between the
  ring and core domains, the reset pins and the ring outputs get hold checks.
  A stage after the tree repair now repairs hold with the shift-mode
  constraints.
* The test clock multiplexers' select pin hung on the unbuffered
  ``test_mode`` port net. The clock tree stage now buffers every port that
  switches, the clocks and the held test ports included.

=========================  ===========  =========  ========  ========
Corner, mode               Setup (ps)   Hold (ps)  Router    Overflow
=========================  ===========  =========  ========  ========
SS, func                   +24.9        +28.6      0         0
TT, func                   +149.1       +15.5
FF, func                   +207.2       +0.0
SS, shift                  +3552.9      -130.9
=========================  ===========  =========  ========  ========

The insertion delay of this tree was 401 ps at SS on sign-off's parasitics,
and the macro offset 121 ps, both over their limits (see the record of the
clock tree).
