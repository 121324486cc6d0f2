// Radix-4 butterfly output lane

module prach_engine_lane (
  input  logic              clk,
  input  logic [3:0][31:0]  points,
  input  logic [1:0]        output_index,
  input  logic [9:0]        phase,
  input  logic              inverse,
  input  logic [1:0]        extra_shift,
  output logic [31:0]       result,
  output logic              saturated
);

  logic signed [15:0] x_i [4];
  logic signed [15:0] x_q [4];
  logic [1:0]         index_select;
  logic [9:0]         phase_select;
  logic signed [16:0] a_i;
  logic signed [16:0] a_q;
  logic signed [16:0] b_i;
  logic signed [16:0] b_q;
  logic [1:0]         index_sum;
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  logic signed [15:0] cosine_sum;
  logic signed [15:0] sine_sum;
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;
  logic signed [15:0] cosine_output;
  logic signed [15:0] sine_output;
  logic signed [15:0] sine_negated;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;
  logic               plus_j;

  // Register the selected inputs
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      x_i[u] <= points[u][15:0];
      x_q[u] <= points[u][31:16];
    end
    index_select <= output_index;
    phase_select <= phase;
  end

  // Form the half sums, negated for odd outputs
  always_ff @(posedge clk) begin
    if (index_select[0]) begin
      a_i <= 17'(x_i[0]) - 17'(x_i[2]);
      a_q <= 17'(x_q[0]) - 17'(x_q[2]);
      b_i <= 17'(x_i[1]) - 17'(x_i[3]);
      b_q <= 17'(x_q[1]) - 17'(x_q[3]);
    end else begin
      a_i <= 17'(x_i[0]) + 17'(x_i[2]);
      a_q <= 17'(x_q[0]) + 17'(x_q[2]);
      b_i <= 17'(x_i[1]) + 17'(x_i[3]);
      b_q <= 17'(x_q[1]) + 17'(x_q[3]);
    end
    index_sum  <= index_select;
    cosine_sum <= table_cosine;
    sine_sum   <= table_sine;
  end

  prach_sine_cosine u_twiddle (
    .phase  (phase_select),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // Output 1 takes -j for the forward transform and +j for the inverse, output 3 the opposite
  assign plus_j = index_sum[1] ^ inverse;

  always_ff @(posedge clk) begin
    case (index_sum)
      2'd0: begin
        y_i <= 18'(a_i) + 18'(b_i);
        y_q <= 18'(a_q) + 18'(b_q);
      end
      2'd2: begin
        y_i <= 18'(a_i) - 18'(b_i);
        y_q <= 18'(a_q) - 18'(b_q);
      end
      default: begin
        if (plus_j) begin
          y_i <= 18'(a_i) - 18'(b_q);
          y_q <= 18'(a_q) + 18'(b_i);
        end else begin
          y_i <= 18'(a_i) + 18'(b_q);
          y_q <= 18'(a_q) - 18'(b_i);
        end
      end
    endcase
    cosine_output <= cosine_sum;
    sine_output   <= sine_sum;
    sine_negated  <= -sine_sum;
  end

  prach_engine_rotator #(
    .WIDTH (18)
  ) u_rotator (
    .clk         (clk),
    .in_i        (y_i),
    .in_q        (y_q),
    .cosine      (cosine_output),
    .sine        (sine_output),
    .sine_negated (sine_negated),
    .extra_shift (extra_shift),
    .out_i       (result_i),
    .out_q       (result_q),
    .saturated   (saturated)
  );

  assign result = {result_q, result_i};

endmodule
