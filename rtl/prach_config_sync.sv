// Configuration transfer, core side

module prach_config_sync
  import prach_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  config_t          ring_set,
  input  logic             ring_ack,
  input  logic             ring_new_set,
  output logic             core_request,
  output config_t          armed,
  output logic             config_ready,
  input  logic             accepted_occasion,
  input  logic             dropped_occasion,
  input  logic             ignored_strobe,
  input  logic             lost_report,
  output logic [3:0][15:0] status_gray
);

endmodule
