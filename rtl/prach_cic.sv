// CIC decimator

module prach_cic
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        mixed_valid,
  input  logic [1:0]  mixed_stream,
  input  logic [15:0] mixed_i,
  input  logic [15:0] mixed_q,
  input  logic        mixed_start,
  output logic        cic_valid,
  output logic [1:0]  cic_stream,
  output logic [15:0] cic_i,
  output logic [15:0] cic_q,
  output logic        cic_first
);

  // Count each stream's samples within its group of 32
  logic [3:0][4:0] group_count;
  logic [3:0]      first_pending;
  logic [3:0]      own_sample;
  logic [3:0]      own_end;
  logic            group_end;
  logic            group_first;

  for (genvar stream = 0; stream < 4; stream++) begin : g_count
    assign own_sample[stream] = mixed_valid & (mixed_stream == 2'(stream));
    assign own_end[stream]    = own_sample[stream] & ~mixed_start & (group_count[stream] == 5'd31);

    always_ff @(posedge clk) begin
      if (reset) begin
        group_count[stream]   <= 5'd0;
        first_pending[stream] <= 1'b0;
      end else if (mixed_start) begin
        group_count[stream]   <= own_sample[stream] ? 5'd1 : 5'd0;
        first_pending[stream] <= 1'b1;
      end else if (own_sample[stream]) begin
        group_count[stream] <= group_count[stream] + 5'd1;
        if (own_end[stream]) begin
          first_pending[stream] <= 1'b0;
        end
      end
    end
  end

  assign group_end   = |own_end;
  assign group_first = first_pending[mixed_stream];

  // Carry the sample tags along the integrator cascade
  // Stage k of a stream adds in the cycle after stage k-1 did, so each stage
  // reads its predecessor's register, already updated for the same sample.
  logic [4:0]      stage_valid;
  logic [4:0][1:0] stage_stream;
  logic [4:0]      stage_end;
  logic [4:0]      stage_first;

  assign stage_valid[0]  = mixed_valid;
  assign stage_stream[0] = mixed_stream;
  assign stage_end[0]    = group_end;
  assign stage_first[0]  = group_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[4:1] <= '0;
    end else begin
      stage_valid[4:1] <= stage_valid[3:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_stream[4:1] <= stage_stream[3:0];
    stage_end[4:1]    <= stage_end[3:0];
    stage_first[4:1]  <= stage_first[3:0];
  end

  // Integrate each stream and component in four stages
  logic [3:0][4:0][35:0] integral_i;
  logic [3:0][4:0][35:0] integral_q;

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    assign integral_i[stream][0] = {{20{mixed_i[15]}}, mixed_i};
    assign integral_q[stream][0] = {{20{mixed_q[15]}}, mixed_q};

    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
      prach_cic_integrator u_integrator (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .enable   (stage_valid[stage] && stage_stream[stage] == 2'(stream)),
        .addend_i (integral_i[stream][stage]),
        .addend_q (integral_q[stream][stage]),
        .sum_i    (integral_i[stream][stage+1]),
        .sum_q    (integral_q[stream][stage+1])
      );
    end
  end

  // Take the last integrator at each group end
  logic [4:0]       comb_valid;
  logic [4:0][1:0]  comb_stream;
  logic [4:0]       comb_first;
  logic [3:0][35:0] comb_i;
  logic [3:0][35:0] comb_q;
  logic [16:0]      comb_upper_i;
  logic [16:0]      comb_upper_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      comb_valid[0] <= 1'b0;
    end else begin
      comb_valid[0] <= stage_valid[4] & stage_end[4];
    end
  end

  always_ff @(posedge clk) begin
    comb_stream[0] <= stage_stream[4];
    comb_first[0]  <= stage_first[4];
    comb_i[0]      <= integral_i[stage_stream[4]][4];
    comb_q[0]      <= integral_q[stage_stream[4]][4];
  end

  // Subtract each stream's previous value, one comb stage a cycle
  for (genvar stage = 0; stage < 4; stage++) begin : g_comb
    logic [3:0][35:0] previous_i;
    logic [3:0][35:0] previous_q;

    for (genvar stream = 0; stream < 4; stream++) begin : g_stream
      logic        history_clk;
      logic [35:0] history_i;
      logic [35:0] history_q;

      prach_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (comb_valid[stage] && comb_stream[stage] == 2'(stream)),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (history_clk)
      );

      always_ff @(posedge history_clk) begin
        history_i <= comb_i[stage];
        history_q <= comb_q[stage];
      end

      assign previous_i[stream] = history_i;
      assign previous_q[stream] = history_q;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        comb_valid[stage+1] <= 1'b0;
      end else begin
        comb_valid[stage+1] <= comb_valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      comb_stream[stage+1] <= comb_stream[stage];
      comb_first[stage+1]  <= comb_first[stage];
    end

    // Keep only the bits that the rounding reads after the last stage
    if (stage < 3) begin : g_full
      always_ff @(posedge clk) begin
        comb_i[stage+1] <= comb_i[stage] - previous_i[comb_stream[stage]];
        comb_q[stage+1] <= comb_q[stage] - previous_q[comb_stream[stage]];
      end
    end else begin : g_upper
      always_ff @(posedge clk) begin
        comb_upper_i <= 17'((comb_i[stage] - previous_i[comb_stream[stage]]) >> 19);
        comb_upper_q <= 17'((comb_q[stage] - previous_q[comb_stream[stage]]) >> 19);
      end
    end
  end

  // Round off 20 bits and saturate
  always_ff @(posedge clk) begin
    if (reset) begin
      cic_valid <= 1'b0;
    end else begin
      cic_valid <= comb_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    cic_stream <= comb_stream[4];
    cic_first  <= comb_first[4];
    cic_i      <= round_saturate(comb_upper_i);
    cic_q      <= round_saturate(comb_upper_q);
  end

  function automatic logic [15:0] round_saturate(logic [16:0] upper);
    logic [16:0] rounded;
    rounded = {upper[16], upper[16:1]} + {16'd0, upper[0]};
    if (!rounded[16] && rounded[15]) begin
      return 16'h7fff;
    end else begin
      return rounded[15:0];
    end
  endfunction

endmodule
