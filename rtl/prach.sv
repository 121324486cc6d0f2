// PRACH preamble detector

module prach
  import prach_pkg::*;
#(
  parameter int POINTS_PER_CYCLE = 2
) (
  // Core clock and test
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Samples from the front end
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [1:0]  smp_stream,
  input  logic        smp_valid,
  input  logic        smp_occasion,

  // Reports to the packetizer
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  logic clk;
  logic reset;
  logic ring_clock;
  logic ring_reset;

  // Clock roots
  prach_clock_mux u_core_clock_mux (
    .function_clk (core_clk),
    .test_clk     (scan_clk),
    .test_mode    (test_mode),
    .clk          (clk)
  );

  prach_clock_mux u_ring_clock_mux (
    .function_clk (ring_clk),
    .test_clk     (scan_clk),
    .test_mode    (test_mode),
    .clk          (ring_clock)
  );

  // Resets
  prach_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  prach_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Ring node and configuration transfer
  config_t     ring_set;
  logic        ring_ack;
  logic        ring_new_set;
  logic        core_request;
  logic [3:0][15:0] status_gray;
  config_t     armed;
  logic        config_ready;

  logic        accepted_occasion;
  logic        dropped_occasion;
  logic        ignored_strobe;
  logic        lost_report;

  prach_ring_node #(
    .POINTS_PER_CYCLE (POINTS_PER_CYCLE)
  ) u_ring_node (
    .clk            (ring_clock),
    .reset          (ring_reset),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_request   (core_request),
    .status_gray    (status_gray),
    .ring_set       (ring_set),
    .ring_ack       (ring_ack),
    .ring_new_set   (ring_new_set)
  );

  prach_config_sync u_config_sync (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ring_set          (ring_set),
    .ring_ack          (ring_ack),
    .ring_new_set      (ring_new_set),
    .core_request      (core_request),
    .armed             (armed),
    .config_ready      (config_ready),
    .accepted_occasion (accepted_occasion),
    .dropped_occasion  (dropped_occasion),
    .ignored_strobe    (ignored_strobe),
    .lost_report       (lost_report),
    .status_gray       (status_gray)
  );

  // Sample path
  logic        sample_valid;
  logic [1:0]  sample_stream;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        strobe;
  logic        occasion_start;

  prach_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_stream    (smp_stream),
    .smp_valid     (smp_valid),
    .smp_occasion  (smp_occasion),
    .sample_valid  (sample_valid),
    .sample_stream (sample_stream),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .strobe        (strobe)
  );

  logic        mixed_valid;
  logic [1:0]  mixed_stream;
  logic [15:0] mixed_i;
  logic [15:0] mixed_q;
  logic        mixed_start;

  prach_nco_mixer u_nco_mixer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_stream  (sample_stream),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .occasion_start (occasion_start),
    .nco_word       (armed.nco_word),
    .mixed_valid    (mixed_valid),
    .mixed_stream   (mixed_stream),
    .mixed_i        (mixed_i),
    .mixed_q        (mixed_q),
    .mixed_start    (mixed_start)
  );

  logic        cic_valid;
  logic [1:0]  cic_stream;
  logic [15:0] cic_i;
  logic [15:0] cic_q;
  logic        cic_first;

  prach_cic u_cic (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .mixed_valid  (mixed_valid),
    .mixed_stream (mixed_stream),
    .mixed_i      (mixed_i),
    .mixed_q      (mixed_q),
    .mixed_start  (mixed_start),
    .cic_valid    (cic_valid),
    .cic_stream   (cic_stream),
    .cic_i        (cic_i),
    .cic_q        (cic_q),
    .cic_first    (cic_first)
  );

  logic        fir_valid;
  logic [1:0]  fir_stream;
  logic [15:0] fir_i;
  logic [15:0] fir_q;
  logic        fir_first;

  prach_fir u_fir (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .cic_valid  (cic_valid),
    .cic_stream (cic_stream),
    .cic_i      (cic_i),
    .cic_q      (cic_q),
    .cic_first  (cic_first),
    .fir_valid  (fir_valid),
    .fir_stream (fir_stream),
    .fir_i      (fir_i),
    .fir_q      (fir_q),
    .fir_first  (fir_first)
  );

  // Capture into the fill buffer
  logic         capture_busy;
  logic         capture_done;
  logic         cap_ce;
  logic         cap_we;
  logic         cap_pair;
  logic [7:0]   cap_addr;
  logic [255:0] cap_wdata;
  logic [255:0] cap_rdata;

  prach_capture u_capture (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .fir_valid      (fir_valid),
    .fir_stream     (fir_stream),
    .fir_i          (fir_i),
    .fir_q          (fir_q),
    .fir_first      (fir_first),
    .occasion_start (occasion_start),
    .start_offset   (armed.start_offset),
    .antenna_mask   (armed.antenna_mask),
    .capture_busy   (capture_busy),
    .capture_done   (capture_done),
    .cap_ce         (cap_ce),
    .cap_we         (cap_we),
    .cap_pair       (cap_pair),
    .cap_addr       (cap_addr),
    .cap_wdata      (cap_wdata),
    .cap_rdata      (cap_rdata)
  );

  // Occasion control, transforms, correlation and combining
  logic         det_start;
  logic [3:0]   det_root_slot;
  logic [5:0]   det_occasion;
  logic [9:0]   det_cyclic_shift;
  logic [15:0]  det_threshold;
  logic         det_saturated;
  logic         det_last;
  logic         det_end_only;
  logic         det_busy;
  logic         det_rd_ce;
  logic [7:0]   det_rd_addr;
  logic [127:0] det_rd_data;

  prach_processor #(
    .POINTS_PER_CYCLE (POINTS_PER_CYCLE)
  ) u_processor (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .strobe            (strobe),
    .armed             (armed),
    .config_ready      (config_ready),
    .occasion_start    (occasion_start),
    .accepted_occasion (accepted_occasion),
    .dropped_occasion  (dropped_occasion),
    .ignored_strobe    (ignored_strobe),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .cap_ce            (cap_ce),
    .cap_we            (cap_we),
    .cap_pair          (cap_pair),
    .cap_addr          (cap_addr),
    .cap_wdata         (cap_wdata),
    .cap_rdata         (cap_rdata),
    .det_start         (det_start),
    .det_root_slot     (det_root_slot),
    .det_occasion      (det_occasion),
    .det_cyclic_shift  (det_cyclic_shift),
    .det_threshold     (det_threshold),
    .det_saturated     (det_saturated),
    .det_last          (det_last),
    .det_end_only      (det_end_only),
    .det_busy          (det_busy),
    .det_rd_ce         (det_rd_ce),
    .det_rd_addr       (det_rd_addr),
    .det_rd_data       (det_rd_data)
  );

  // Detection and reports
  logic        report_valid;
  logic [63:0] report_data;

  prach_detector u_detector (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .det_start        (det_start),
    .det_root_slot    (det_root_slot),
    .det_occasion     (det_occasion),
    .det_cyclic_shift (det_cyclic_shift),
    .det_threshold    (det_threshold),
    .det_saturated    (det_saturated),
    .det_last         (det_last),
    .det_end_only     (det_end_only),
    .det_busy         (det_busy),
    .det_rd_ce        (det_rd_ce),
    .det_rd_addr      (det_rd_addr),
    .det_rd_data      (det_rd_data),
    .report_valid     (report_valid),
    .report_data      (report_data)
  );

  prach_report_queue u_report_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .report_valid     (report_valid),
    .report_data      (report_data),
    .dropped_occasion (dropped_occasion),
    .ignored_strobe   (ignored_strobe),
    .lost_report      (lost_report),
    .rpt_data         (rpt_data),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready)
  );

endmodule
