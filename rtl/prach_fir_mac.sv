// FIR multiply-accumulate

module prach_fir_mac #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 term_valid,
  input  logic                 term_first,
  input  logic                 term_last,
  input  logic [15:0]          coefficient,
  input  logic [31:0]          sample,
  input  logic [TAG_WIDTH-1:0] tag,
  output logic                 result_valid,
  output logic [15:0]          result_i,
  output logic [15:0]          result_q,
  output logic [TAG_WIDTH-1:0] result_tag
);

  // Carry the term flags down the pipeline
  logic [3:0]                valid_pipe;
  logic [2:0]                first_pipe;
  logic [3:0]                last_pipe;
  logic [3:0][TAG_WIDTH-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], term_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[1:0], term_first};
    last_pipe  <= {last_pipe[2:0], term_last};
    tag_pipe   <= {tag_pipe[2:0], tag};
  end

  // Register the memory word and its tap
  logic [1:0][15:0] sample_register;
  logic [15:0]      coefficient_register;

  always_ff @(posedge clk) begin
    sample_register      <= sample;
    coefficient_register <= coefficient;
  end

  // Form partial products on 4-bit slices of the tap, the top one signed
  // A whole 16 by 16 product does not fit one stage at the slow corner.
  logic [1:0][3:0][19:0] partial;
  logic [1:0][19:0]      sample_wide;
  logic [3:0][19:0]      slice_wide;

  assign slice_wide[0] = {16'd0, coefficient_register[3:0]};
  assign slice_wide[1] = {16'd0, coefficient_register[7:4]};
  assign slice_wide[2] = {16'd0, coefficient_register[11:8]};
  assign slice_wide[3] = {{16{coefficient_register[15]}}, coefficient_register[15:12]};

  for (genvar component = 0; component < 2; component++) begin : g_sample_wide
    assign sample_wide[component] = {{4{sample_register[component][15]}}, sample_register[component]};
  end

  always_ff @(posedge clk) begin
    for (int component = 0; component < 2; component++) begin
      for (int slice = 0; slice < 4; slice++) begin
        partial[component][slice] <= sample_wide[component] * slice_wide[slice];
      end
    end
  end

  // Sum the slices into whole products
  logic [1:0][31:0] product;

  always_ff @(posedge clk) begin
    for (int component = 0; component < 2; component++) begin
      product[component] <=
          widen(partial[component][0])
        + (widen(partial[component][1]) << 4)
        + (widen(partial[component][2]) << 8)
        + (widen(partial[component][3]) << 12);
    end
  end

  // Accumulate the terms of one output
  logic [1:0][37:0] accumulator;
  logic             accumulate_clk;

  prach_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (valid_pipe[2]),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int component = 0; component < 2; component++) begin
      accumulator[component] <= (first_pipe[2] ? 38'd0 : accumulator[component])
                              + {{6{product[component][31]}}, product[component]};
    end
  end

  // Round off 15 bits and saturate after the last term
  logic result_clk;

  prach_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_pipe[3] & last_pipe[3]),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_pipe[3] & last_pipe[3];
    end
  end

  always_ff @(posedge result_clk) begin
    result_i   <= round_saturate(accumulator[0][37:14]);
    result_q   <= round_saturate(accumulator[1][37:14]);
    result_tag <= tag_pipe[3];
  end

  function automatic logic [31:0] widen(logic [19:0] value);
    return {{12{value[19]}}, value};
  endfunction

  function automatic logic [15:0] round_saturate(logic [23:0] upper);
    logic [23:0] rounded;
    rounded = {upper[23], upper[23:1]} + {23'd0, upper[0]};
    if (!rounded[23] && rounded[22:15] != 8'h00) begin
      return 16'h7fff;
    end else if (rounded[23] && rounded[22:15] != 8'hff) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

endmodule
