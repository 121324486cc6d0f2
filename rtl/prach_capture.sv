// Sample capture

module prach_capture
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fir_valid,
  input  logic [1:0]   fir_stream,
  input  logic [15:0]  fir_i,
  input  logic [15:0]  fir_q,
  input  logic         fir_first,
  input  logic         occasion_start,
  input  logic [15:0]  start_offset,
  input  logic [3:0]   antenna_mask,
  output logic         capture_busy,
  output logic         capture_done,
  output logic         cap_ce,
  output logic         cap_we,
  output logic         cap_pair,
  output logic [7:0]   cap_addr,
  output logic [255:0] cap_wdata,
  input  logic [255:0] cap_rdata
);

endmodule
