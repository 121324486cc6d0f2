// Noise bin count times peak power

module prach_detector_multiplier #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic [10:0]          factor,
  input  logic [31:0]          value,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [42:0]          product,
  output logic [TAG_WIDTH-1:0] out_tag
);

  logic [3:0]           valid;
  logic [TAG_WIDTH-1:0] tag [4];
  logic [31:0]          single;
  logic [33:0]          triple;
  logic [5:0][33:0]     digit_product;
  logic [35:0]          pair_sum [3];
  logic [39:0]          quad_sum;
  logic [34:0]          high_pair;
  logic [11:0]          digits;

  // Form the odd multiple for radix-4 digits
  always_ff @(posedge clk) begin
    single <= value;
    triple <= {2'b00, value} + {1'b0, value, 1'b0};
  end

  // Select one multiple per digit of the factor
  assign digits = {1'b0, factor};

  for (genvar digit = 0; digit < 6; digit++) begin : g_digit
    logic [1:0] code;

    assign code = digits[2 * digit +: 2];

    always_comb begin
      case (code)
        2'd0: digit_product[digit] = '0;
        2'd1: digit_product[digit] = {2'b00, single};
        2'd2: digit_product[digit] = {1'b0, single, 1'b0};
        default: digit_product[digit] = triple;
      endcase
    end
  end

  // Add digit pairs
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 3; pair++) begin
      pair_sum[pair] <= {2'b00, digit_product[2 * pair]} + {digit_product[2 * pair + 1], 2'b00};
    end
  end

  // Add pairs of pairs
  always_ff @(posedge clk) begin
    quad_sum  <= {4'b0000, pair_sum[0]} + {pair_sum[1], 4'b0000};
    high_pair <= pair_sum[2][34:0];
  end

  // Final sum
  always_ff @(posedge clk) begin
    product <= {3'b000, quad_sum} + {high_pair, 8'h00};
  end

  // Valid flags and tags
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    for (int stage = 1; stage < 4; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
  end

  assign out_valid = valid[3];
  assign out_tag   = tag[3];

endmodule
