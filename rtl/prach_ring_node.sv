// Ring node and registers

module prach_ring_node
  import prach_pkg::*;
#(
  parameter int POINTS_PER_CYCLE = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_frame,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_frame,
  input  logic             core_request,
  input  logic [3:0][15:0] status_gray,
  output config_t          ring_set,
  output logic             ring_ack,
  output logic             ring_new_set
);

endmodule
