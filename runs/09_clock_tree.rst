Clock tree under a hand-built trunk
===================================

The first tree had one root beside the ``core_clk`` pin, one star-shaped
trunk on M6 and M7 to a tap in each quadrant, and the tree builder run on the
four quadrant nets and on every gated net. Each net got a balanced tree of
its own, but nothing balanced the nets against each other, so the gated
flip-flops came one clock gate and one subtree later than the rest:

.. code-block:: text

   [WARNING CTS-0928] By the timer the registers of core_clk lie 245.4 ps apart, over all ways and edges, derates included.
   257.8         network latency u_nco_mixer.valid_pipe[4]$_SDFF_PP0_/CLK
           503.1 network latency u_processor.u_combiner.power_held[22]$_DFFE_PP_/CLK

Padding every early group up to the latest one then diverged (latest group
406, 436 and 457 ps in three rounds, 798 pads), and single pads in front of
the macro clock pins moved them by 65 ps or more each.

The tree was rebuilt from the arrivals that it gave:

* The clock gates hang one level above their flip-flops, on taps of their own
  (one for each cell of a 4 by 4 grid), and gates of more than 200 flip-flops
  hang straight on a trunk.
* Two roots stand beside the multiplexer, one for the flip-flop taps and one
  for the gates, so each trunk carries half the load.
* The clock gates become ``ICGx4_ASAP7_75t_L`` and are moved to the middle of
  their flip-flops (65 of 91 had been placed by their enable logic).
* The macro branch leaves at the multiplexer and is padded at its tap, so the
  eight macros move together.
* Groups are padded to within 20 ps of the latest, not all the way.

=====================================  ==============  =================
Figure at SS, placement estimate       First tree      Rebuilt tree
=====================================  ==============  =================
Latest group before padding (ps)       406             335
Insertion delay, check_clocks (ps)     about 460       342.5
Skew among flip-flops (ps)             245             28.0
Macro offset (ps)                      -28 to -132     84.3 to 86.1
Pad buffers                            798             213
=====================================  ==============  =================

The figures in the right column are on placement estimates. On the routed
wires the trunk nets are 30 to 50 ps slower than estimated, while the macro
branch is a little faster, so the offset grows to about 130 ps and the
insertion delay to about 365 ps:

.. code-block:: text

   A clock_flops_0_0_tap/A      est    190.2 routed    219.2
   A clock_gates_3_3_tap/Y      est    215.3 routed    268.3
   A u_processor.u_engine.u_prod_mem.u_macro/clk    est    241.1 routed    227.2

The routed repair stage therefore measures the offset again on extracted
wires and pads the macro branch once more. The gate trunk was also split into
one net for each quadrant, after sign-off found 450 ps of slew at the gate
taps of a single trunk. On the final layout, with its own extracted
parasitics, the project's clock check reads:

.. code-block:: text

   SS: insertion delay 380.8 ps, late 415.8 ps (limit 350 ps)
   SS: skew 39.8 ps (limit 80 ps), mean 364.1 ps
   FF: skew 49.7 ps (limit 80 ps), mean 233.0 ps
   SS: u_cap_switch.u_cap_mem_b1p1 +70.5 ps ahead of the mean, scheduled +82.0 +/- 15 ps
   FF: u_cap_switch.u_cap_mem_b1p1 +58.2 ps ahead of the mean, scheduled +55.0 +/- 15 ps

Skew and every offset are met at both corners. The insertion delay stays
over the 350 ps limit. The latest register is an ingress register at the west
edge:

.. code-block:: text

   clock_root/A                              82.3
   clock_root/Y                             123.6
   u_ingress.u_data_gate.u_cell/CLK         316.3
   u_ingress.u_data_gate.u_cell/GCLK        338.1
   u_ingress.sample_i[4]$_DFF_P_/CLK        380.8

About 80 ps lie before the roots (the input buffer that sign-off asks for on
``core_clk`` and the test clock multiplexer), and the gate trunk from the pin
at the south edge to the clock gates at the west edge takes another 190 ps.
Repeaters on the trunks, or roots in the middle of the core, were not tried.
