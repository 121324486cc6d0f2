// Root spectrum and conjugate product

module prach_correlator #(
  parameter int POINTS_PER_CYCLE = 2
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // Root parameters
  input  logic                              root_prepare,
  input  logic [9:0]                        root_value,
  output logic                              root_ready,
  input  logic                              root_activate,

  // Product stream
  input  logic                              restart,
  input  logic                              issue,
  input  logic [POINTS_PER_CYCLE-1:0][31:0] samples,
  output logic [POINTS_PER_CYCLE-1:0][31:0] products,
  output logic                              saturated
);

  localparam int P = POINTS_PER_CYCLE;
  localparam bit WIDE = (P == 4);

  function automatic logic [9:0] add_mod(input logic [9:0] left, input logic [9:0] right);
    logic [10:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    add_mod = (sum >= 11'd839) ? 10'(sum - 11'd839) : sum[9:0];
  endfunction

  // Prepare the next root while the current one is in use
  logic [9:0]      prepared_inverse;
  logic [3:0][9:0] prepared_phase;
  logic [3:0][9:0] prepared_step;

  prach_correlator_root u_root (
    .clk         (clk),
    .reset       (reset),
    .start       (root_prepare),
    .root        (root_value),
    .ready       (root_ready),
    .inverse     (prepared_inverse),
    .phase_start (prepared_phase),
    .step_start  (prepared_step)
  );

  logic            parameter_clock;
  logic [9:0]      active_inverse;
  logic [3:0][9:0] active_phase;
  logic [3:0][9:0] active_step;

  prach_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (root_activate),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (parameter_clock)
  );

  always_ff @(posedge parameter_clock) begin
    if (root_activate) begin
      active_inverse <= prepared_inverse;
      active_phase   <= prepared_phase;
      active_step    <= prepared_step;
    end
  end

  // Step the four quadratic phases, one per butterfly input
  logic [3:0][9:0] phase;
  logic [3:0][9:0] step;
  logic [7:0]      butterfly;
  logic            second_half;
  logic            advance;

  assign advance = issue & (WIDE | second_half);

  always_ff @(posedge clk) begin
    if (reset) begin
      second_half <= 1'b0;
    end else if (restart) begin
      second_half <= 1'b0;
    end else if (issue && !WIDE) begin
      second_half <= ~second_half;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      phase     <= active_phase;
      step      <= active_step;
      butterfly <= '0;
    end else if (advance) begin
      for (int stream = 0; stream < 4; stream++) begin
        phase[stream] <= add_mod(phase[stream], step[stream]);
        step[stream]  <= add_mod(step[stream], active_inverse);
      end
      butterfly <= butterfly + 8'd1;
    end
  end

  // Map each phase onto the sine table
  logic [P-1:0]       lane_inside;
  logic [P-1:0][9:0]  lane_index;
  logic [P-1:0]       inside_index;
  logic [P-1:0][9:0]  table_phase;
  logic [P-1:0]       inside_phase;
  logic [P-1:0]       inside_table;
  logic [P-1:0]       inside_sample;
  logic [P-1:0]       inside_part;
  logic [P-1:0]       inside_sum;
  logic [P-1:0]       inside_total;
  logic [6:0]         issued;
  logic [P-1:0][15:0] table_cosine;
  logic [P-1:0][15:0] table_sine;
  logic [P-1:0][15:0] reference_cosine;
  logic [P-1:0][15:0] reference_sine;
  logic [P-1:0][15:0] cosine;
  logic [P-1:0][15:0] sine;
  logic [P-1:0][15:0] sine_negated;
  logic [P-1:0][31:0] sample;
  logic [P-1:0][15:0] product_i;
  logic [P-1:0][15:0] product_q;
  logic [P-1:0]       lane_saturated;

  always_comb begin
    for (int lane = 0; lane < P; lane++) begin
      int stream;
      stream = WIDE ? lane : lane + 2 * int'(second_half);
      case (stream)
        1:       lane_inside[lane] = butterfly <= 8'd163;
        2:       lane_inside[lane] = butterfly >= 8'd93;
        default: lane_inside[lane] = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < P; lane++) begin
      int stream;
      stream = WIDE ? lane : lane + 2 * int'(second_half);
      lane_index[lane] <= 10'((20'(phase[stream]) * 20'd1250 + 20'd512) >> 10);
    end
    inside_index <= lane_inside;
  end

  // Look up the conjugate reference at the negated phase
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < P; lane++) begin
      table_phase[lane] <= 10'd0 - lane_index[lane];
    end
    inside_phase <= inside_index;
  end

  for (genvar lane = 0; lane < P; lane++) begin : g_lane
    prach_sine_cosine u_reference (
      .phase  (table_phase[lane]),
      .cosine (table_cosine[lane]),
      .sine   (table_sine[lane])
    );

    prach_engine_rotator #(
      .WIDTH (16)
    ) u_rotator (
      .clk         (clk),
      .in_i        (sample[lane][15:0]),
      .in_q        (sample[lane][31:16]),
      .cosine      (cosine[lane]),
      .sine        (sine[lane]),
      .sine_negated (sine_negated[lane]),
      .extra_shift (2'd0),
      .out_i       (product_i[lane]),
      .out_q       (product_q[lane]),
      .saturated   (lane_saturated[lane])
    );
  end

  always_ff @(posedge clk) begin
    reference_cosine <= table_cosine;
    reference_sine   <= table_sine;
    cosine           <= reference_cosine;
    sine             <= reference_sine;
    for (int lane = 0; lane < P; lane++) begin
      sine_negated[lane] <= -reference_sine[lane];
    end
    inside_table     <= inside_phase;
    sample           <= samples;
    inside_sample    <= inside_table;
    inside_part      <= inside_sample;
    inside_sum       <= inside_part;
    inside_total     <= inside_sum;
  end

  // Zero the bins outside the allocation
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < P; lane++) begin
      products[lane] <= inside_total[lane] ? {product_q[lane], product_i[lane]} : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued    <= '0;
      saturated <= 1'b0;
    end else begin
      issued    <= {issued[5:0], issue};
      saturated <= issued[6] & (|(inside_total & lane_saturated));
    end
  end

endmodule
