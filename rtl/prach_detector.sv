// Peak detector

module prach_detector
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         det_start,
  input  logic [3:0]   det_root_slot,
  input  logic [5:0]   det_occasion,
  input  logic [9:0]   det_cyclic_shift,
  input  logic [15:0]  det_threshold,
  input  logic         det_saturated,
  input  logic         det_last,
  input  logic         det_end_only,
  output logic         det_busy,
  output logic         det_rd_ce,
  output logic [7:0]   det_rd_addr,
  input  logic [127:0] det_rd_data,
  output logic         report_valid,
  output logic [63:0]  report_data
);

endmodule
