Placement of the current RTL, and CI on a clean copy
====================================================

The RTL grew to 85,534 cells in synthesis (17,406 flip-flops, 91 clock
gates, 8 macros, SLVT 0.3%). The core is 259.2 x 199.3 um at 55.99%
utilization. After repair and detailed placement there are 90,215 cells, of
which 7.3% are SLVT, and the 16 chains hold 15 x 1,075 ``core_clk`` and
1,278 ``ring_clk`` flip-flops.

The worst placed ``core_clk`` path of each unit:

==============  ==========  ====================================================
Unit            Slack (ps)  Path
==============  ==========  ====================================================
u_cic           24.6        ``u_nco_mixer.mixed_i[8]`` to stage 0 ``sum_i[35]``
u_nco_mixer     30.6        ``sample_pipe[49]`` to ``partial[259]``
u_fir           33.8        ``u_mac.sample_register[0]`` to ``u_mac.partial[19]``
u_processor     34.9        ``u_engine.assembly[30]`` to ``u_combiner.partial``
u_detector      82.2        ``noise_bins[1]`` to ``u_multiplier.pair_sum[0][35]``
u_capture       106.0       ``position[0]`` to ``position[16]``
u_report_queue  127.6       ``rpt_ready`` to ``rpt_data[27]``
==============  ==========  ====================================================

WNS is +24.6 ps and TNS 0, against the target of -41 ps. The tightest path
is the first CIC integrator's 36-bit add, which the architecture fixes at one
cycle, so it has no pipelining to fall back on once the clock tree adds skew.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ..., assuming inputs
   held at constants: scan_en=0, test_mode=0; the run starts from a reset ...
   SIGNOFF PARTIAL prach (not signed off): 5 passed

The equivalence checker proved the placed, scan-stitched netlist equal to the RTL, and the
early sign-off passed lock, placement, constrained, exceptions and sdc. The
CI command ran on a copy of the checkout with an empty home folder and passed
in 5 min 13 s.

Hold, the clock tree, routing and shift-mode timing were not run. The
``rpt_valid`` output comes from a gate after the reset synchronizer, not
straight from a register, and met its 330 ps budget with 129 ps to spare.
