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

endmodule
