// NCO and mixer

module prach_nco_mixer
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             sample_valid,
  input  logic [1:0]       sample_stream,
  input  logic [15:0]      sample_i,
  input  logic [15:0]      sample_q,
  input  logic             occasion_start,
  input  logic [3:0][31:0] nco_word,
  output logic             mixed_valid,
  output logic [1:0]       mixed_stream,
  output logic [15:0]      mixed_i,
  output logic [15:0]      mixed_q,
  output logic             mixed_start
);

  localparam int STAGES = 6;

  // Register the inputs
  logic        input_valid;
  logic        input_start;
  logic [1:0]  input_stream;
  logic [15:0] input_i;
  logic [15:0] input_q;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_valid <= sample_valid;
      input_start <= occasion_start;
    end
  end

  prach_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_stream <= sample_stream;
    input_i      <= sample_i;
    input_q      <= sample_q;
  end

  // Take the words of the occasion when it starts
  logic [3:0][31:0] word;
  logic             word_clk;

  prach_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (occasion_start),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset) begin
      word <= '0;
    end else begin
      word <= nco_word;
    end
  end

  // Step each stream's phase
  // The loop holds only the 32-bit add and the occasion clear, which acts
  // like a synchronous reset. The stream select stays outside it, in the
  // gate enable and the increment.
  logic [3:0][31:0] phase;
  logic             phase_clear;

  assign phase_clear = input_start | reset;

  for (genvar stream = 0; stream < 4; stream++) begin : g_phase
    logic        selected;
    logic        phase_clk;
    logic [31:0] increment;
    logic [31:0] feedback;
    logic [31:0] accumulator;

    assign selected  = input_valid & (input_stream == 2'(stream));
    assign increment = (selected & ~reset) ? word[stream] : 32'd0;
    assign feedback  = phase_clear ? 32'd0 : accumulator;

    prach_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (selected | input_start),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      accumulator <= feedback + increment;
    end

    assign phase[stream] = accumulator;
  end

  // Fold the sample's phase onto the quarter-wave table
  logic [9:0] sample_phase;
  logic [9:0] cosine_phase;
  logic [8:0] sine_index;
  logic [8:0] cosine_index;
  logic       sine_negative;
  logic       cosine_negative;

  assign sample_phase = input_start ? 10'd0 : phase[input_stream][31:22];
  assign cosine_phase = sample_phase + 10'd256;

  always_ff @(posedge clk) begin
    sine_index      <= sample_phase[8] ? 9'd256 - {1'b0, sample_phase[7:0]} : {1'b0, sample_phase[7:0]};
    cosine_index    <= cosine_phase[8] ? 9'd256 - {1'b0, cosine_phase[7:0]} : {1'b0, cosine_phase[7:0]};
    sine_negative   <= sample_phase[9];
    cosine_negative <= cosine_phase[9];
  end

  // Carry the sample and its tags down the pipeline
  logic [STAGES-1:0]            valid_pipe;
  logic [STAGES-1:0]            start_pipe;
  logic [STAGES-1:0][1:0]       stream_pipe;
  logic [1:0][1:0][15:0]        sample_pipe;
  logic [2:0][1:0]              negative_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], input_valid};
      start_pipe <= {start_pipe[STAGES-2:0], input_start};
    end
  end

  always_ff @(posedge clk) begin
    stream_pipe   <= {stream_pipe[STAGES-2:0], input_stream};
    sample_pipe   <= {sample_pipe[0], {input_q, input_i}};
    negative_pipe <= {negative_pipe[1:0], {sine_negative, cosine_negative}};
  end

  // Look up sine and cosine magnitudes
  logic [15:0] sine_table;
  logic [15:0] cosine_table;
  logic [15:0] sine_magnitude;
  logic [15:0] cosine_magnitude;

  prach_sine_rom u_sine_rom (
    .index (sine_index),
    .value (sine_table)
  );

  prach_sine_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_table)
  );

  always_ff @(posedge clk) begin
    sine_magnitude   <= sine_table;
    cosine_magnitude <= cosine_table;
  end

  // Form partial products on 4-bit slices of the magnitudes
  // A whole 16 by 16 product does not fit one stage at the slow corner.
  // Index order is [sample component][table][slice], with component 0 = I,
  // 1 = Q and table 0 = cosine, 1 = sine.
  logic [1:0][1:0][3:0][19:0] partial;
  logic [1:0][15:0]           magnitude;
  logic [1:0][19:0]           sample_wide;

  assign magnitude = {sine_magnitude, cosine_magnitude};

  for (genvar component = 0; component < 2; component++) begin : g_sample_wide
    assign sample_wide[component] = {{4{sample_pipe[1][component][15]}}, sample_pipe[1][component]};
  end

  always_ff @(posedge clk) begin
    for (int component = 0; component < 2; component++) begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        for (int slice = 0; slice < 4; slice++) begin
          partial[component][table_index][slice] <=
            sample_wide[component] * {16'd0, magnitude[table_index][4*slice +: 4]};
        end
      end
    end
  end

  // Sum the slices into whole products
  logic [1:0][1:0][31:0] product;

  always_ff @(posedge clk) begin
    for (int component = 0; component < 2; component++) begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        product[component][table_index] <=
            widen(partial[component][table_index][0])
          + (widen(partial[component][table_index][1]) << 4)
          + (widen(partial[component][table_index][2]) << 8)
          + (widen(partial[component][table_index][3]) << 12);
      end
    end
  end

  // Apply the table signs, round and drop 15 bits
  logic [17:0] rotated_i;
  logic [17:0] rotated_q;
  logic [32:0] cosine_i;
  logic [32:0] cosine_q;
  logic [32:0] sine_i;
  logic [32:0] sine_q;
  logic        cosine_flip;
  logic        sine_flip;

  assign cosine_flip = negative_pipe[2][0];
  assign sine_flip   = negative_pipe[2][1];
  assign cosine_i    = cosine_flip ? -{product[0][0][31], product[0][0]} : {product[0][0][31], product[0][0]};
  assign cosine_q    = cosine_flip ? -{product[1][0][31], product[1][0]} : {product[1][0][31], product[1][0]};
  assign sine_i      = sine_flip ? -{product[0][1][31], product[0][1]} : {product[0][1][31], product[0][1]};
  assign sine_q      = sine_flip ? -{product[1][1][31], product[1][1]} : {product[1][1][31], product[1][1]};

  always_ff @(posedge clk) begin
    rotated_i <= 18'((cosine_i - sine_q + 33'd16384) >> 15);
    rotated_q <= 18'((sine_i + cosine_q + 33'd16384) >> 15);
  end

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    mixed_i <= saturate(rotated_i);
    mixed_q <= saturate(rotated_q);
  end

  assign mixed_valid  = valid_pipe[STAGES-1];
  assign mixed_start  = start_pipe[STAGES-1];
  assign mixed_stream = stream_pipe[STAGES-1];

  function automatic logic [31:0] widen(logic [19:0] value);
    return {{12{value[19]}}, value};
  endfunction

  function automatic logic [15:0] saturate(logic [17:0] value);
    if (!value[17] && value[16:15] != 2'b00) begin
      return 16'h7fff;
    end else if (value[17] && value[16:15] != 2'b11) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
