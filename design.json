{
  "top": "prach",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach.sv",
    "rtl/prach_cap_switch.sv",
    "rtl/prach_capture.sv",
    "rtl/prach_cic.sv",
    "rtl/prach_cic_integrator.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_clock_mux.sv",
    "rtl/prach_combiner.sv",
    "rtl/prach_config_sync.sv",
    "rtl/prach_correlator.sv",
    "rtl/prach_correlator_root.sv",
    "rtl/prach_detector.sv",
    "rtl/prach_detector_multiplier.sv",
    "rtl/prach_engine.sv",
    "rtl/prach_engine_lane.sv",
    "rtl/prach_engine_rotator.sv",
    "rtl/prach_fir.sv",
    "rtl/prach_fir_coefficients.sv",
    "rtl/prach_fir_mac.sv",
    "rtl/prach_fir_queue.sv",
    "rtl/prach_ingress.sv",
    "rtl/prach_nco_mixer.sv",
    "rtl/prach_processor.sv",
    "rtl/prach_report_queue.sv",
    "rtl/prach_reset_sync.sv",
    "rtl/prach_ring_node.sv",
    "rtl/prach_sequencer.sv",
    "rtl/prach_sine_cosine.sv",
    "rtl/prach_sine_rom.sv",
    "rtl/prach_sram_256x128.sv",
    "rtl/prach_sram_256x256.sv",
    "rtl/prach_sram_256x64.sv",
    "rtl/prach_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_order +seed=2",
      "+test=back_to_back +seed=3",
      "+test=ready_low +seed=4",
      "+test=report_once +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=sidelobe +seed=8",
      "+test=masked_antenna +seed=9",
      "+test=root_values +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prach_func.sdc"
    ]
  },
  "goal": {
    "figure": "occasion_cycles_at_two_points",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
