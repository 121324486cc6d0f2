// Occasion control and transforms

module prach_processor
  import prach_pkg::*;
#(
  parameter int POINTS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         strobe,
  input  config_t      armed,
  input  logic         config_ready,
  output logic         occasion_start,
  output logic         accepted_occasion,
  output logic         dropped_occasion,
  output logic         ignored_strobe,
  input  logic         capture_busy,
  input  logic         capture_done,
  input  logic         cap_ce,
  input  logic         cap_we,
  input  logic         cap_pair,
  input  logic [7:0]   cap_addr,
  input  logic [255:0] cap_wdata,
  output logic [255:0] cap_rdata,
  output logic         det_start,
  output logic [3:0]   det_root_slot,
  output logic [5:0]   det_occasion,
  output logic [9:0]   det_cyclic_shift,
  output logic [15:0]  det_threshold,
  output logic         det_saturated,
  output logic         det_last,
  output logic         det_end_only,
  input  logic         det_busy,
  input  logic         det_rd_ce,
  input  logic [7:0]   det_rd_addr,
  output logic [127:0] det_rd_data
);

  localparam int P = POINTS_PER_CYCLE;

  // Occasions, buffers and loops
  logic [1:0]   filling;
  logic         fill_buffer;
  logic         processing_buffer;
  logic         engine_start;
  logic         engine_inverse;
  logic [1:0]   engine_antenna;
  logic [4:0]   engine_scale;
  logic         engine_busy;
  logic         engine_saturated;
  logic         root_prepare;
  logic [9:0]   root_value;
  logic         root_ready;
  logic         root_activate;
  logic         correlator_saturated;
  logic         profile;
  logic         first_antenna;
  logic         combiner_busy;

  prach_sequencer u_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .strobe               (strobe),
    .armed                (armed),
    .config_ready         (config_ready),
    .occasion_start       (occasion_start),
    .accepted_occasion    (accepted_occasion),
    .dropped_occasion     (dropped_occasion),
    .ignored_strobe       (ignored_strobe),
    .capture_busy         (capture_busy),
    .capture_done         (capture_done),
    .filling              (filling),
    .fill_buffer          (fill_buffer),
    .processing_buffer    (processing_buffer),
    .engine_start         (engine_start),
    .engine_inverse       (engine_inverse),
    .engine_antenna       (engine_antenna),
    .engine_scale         (engine_scale),
    .engine_busy          (engine_busy),
    .engine_saturated     (engine_saturated),
    .root_prepare         (root_prepare),
    .root_value           (root_value),
    .root_ready           (root_ready),
    .root_activate        (root_activate),
    .correlator_saturated (correlator_saturated),
    .profile              (profile),
    .first_antenna        (first_antenna),
    .combiner_busy        (combiner_busy),
    .det_start            (det_start),
    .det_root_slot        (det_root_slot),
    .det_occasion         (det_occasion),
    .det_cyclic_shift     (det_cyclic_shift),
    .det_threshold        (det_threshold),
    .det_saturated        (det_saturated),
    .det_last             (det_last),
    .det_end_only         (det_end_only),
    .det_busy             (det_busy)
  );

  // Capture macros
  logic         engine_ce;
  logic         engine_we;
  logic         engine_pair;
  logic [7:0]   engine_address;
  logic [255:0] engine_wdata;
  logic [255:0] engine_rdata;

  prach_cap_switch u_cap_switch (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .filling           (filling),
    .fill_buffer       (fill_buffer),
    .processing_buffer (processing_buffer),
    .cap_ce            (cap_ce),
    .cap_we            (cap_we),
    .cap_pair          (cap_pair),
    .cap_addr          (cap_addr),
    .cap_wdata         (cap_wdata),
    .cap_rdata         (cap_rdata),
    .engine_ce         (engine_ce),
    .engine_we         (engine_we),
    .engine_pair       (engine_pair),
    .engine_address    (engine_address),
    .engine_wdata      (engine_wdata),
    .engine_rdata      (engine_rdata)
  );

  // Transforms
  logic              correlator_restart;
  logic              correlator_issue;
  logic [P-1:0][31:0] correlator_samples;
  logic [P-1:0][31:0] correlator_products;
  logic              row_valid;
  logic [7:0]        row_address;
  logic [3:0][31:0]  row_data;

  prach_engine #(
    .POINTS_PER_CYCLE (P)
  ) u_engine (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .start               (engine_start),
    .inverse             (engine_inverse),
    .antenna             (engine_antenna),
    .scale               (engine_scale),
    .busy                (engine_busy),
    .saturated           (engine_saturated),
    .capture_ce          (engine_ce),
    .capture_we          (engine_we),
    .capture_pair        (engine_pair),
    .capture_address     (engine_address),
    .capture_wdata       (engine_wdata),
    .capture_rdata       (engine_rdata),
    .correlator_restart  (correlator_restart),
    .correlator_issue    (correlator_issue),
    .correlator_samples  (correlator_samples),
    .correlator_products (correlator_products),
    .row_valid           (row_valid),
    .row_address         (row_address),
    .row_data            (row_data)
  );

  prach_correlator #(
    .POINTS_PER_CYCLE (P)
  ) u_correlator (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .root_prepare  (root_prepare),
    .root_value    (root_value),
    .root_ready    (root_ready),
    .root_activate (root_activate),
    .restart       (correlator_restart),
    .issue         (correlator_issue),
    .samples       (correlator_samples),
    .products      (correlator_products),
    .saturated     (correlator_saturated)
  );

  // Profiles
  prach_combiner u_combiner (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .profile     (profile),
    .first       (first_antenna),
    .row_valid   (row_valid),
    .row_address (row_address),
    .row_data    (row_data),
    .busy        (combiner_busy),
    .det_rd_ce   (det_rd_ce),
    .det_rd_addr (det_rd_addr),
    .det_rd_data (det_rd_data)
  );

endmodule
