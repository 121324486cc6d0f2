// FIR input queue

module prach_fir_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 35
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  assign not_empty = (fill != '0);

  // Select the oldest entry
  always_comb begin
    head = entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        head = entry[index];
      end
    end
  end

  // Write one entry, clocking only that entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic            entry_clk;
    logic [WIDTH-1:0] value;

    prach_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(index)),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  // Check the depth, which the scheduler's worst case never exceeds
  a_no_overflow : assert property (@(posedge clk) disable iff (reset) !(push && !pop && fill == (POINTER_BITS+1)'(DEPTH)));
  a_no_underflow : assert property (@(posedge clk) disable iff (reset) !(pop && fill == '0));

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

endmodule
