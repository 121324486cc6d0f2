// Transform engine

module prach_engine #(
  parameter int POINTS_PER_CYCLE = 2
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,

  // Transform commands
  input  logic                                     start,
  input  logic                                     inverse,
  input  logic [1:0]                               antenna,
  input  logic [4:0]                               scale,
  output logic                                     busy,
  output logic                                     saturated,

  // Processing buffer of the capture macros
  output logic                                     capture_ce,
  output logic                                     capture_we,
  output logic                                     capture_pair,
  output logic [7:0]                               capture_address,
  output logic [255:0]                             capture_wdata,
  input  logic [255:0]                             capture_rdata,

  // Correlator stream
  output logic                                     correlator_restart,
  output logic                                     correlator_issue,
  output logic [POINTS_PER_CYCLE-1:0][31:0]        correlator_samples,
  input  logic [POINTS_PER_CYCLE-1:0][31:0]        correlator_products,

  // Profile rows to the combiner
  output logic                                     row_valid,
  output logic [7:0]                               row_address,
  output logic [3:0][31:0]                         row_data
);

  localparam int P = POINTS_PER_CYCLE;
  localparam bit WIDE = (P == 4);
  localparam int READ_DELAY = 3;
  localparam int PRODUCT_DELAY = 8;

  // Command and pass state
  logic       active;
  logic [2:0] pass;
  logic       inverse_command;
  logic [1:0] antenna_command;
  logic [4:0] scale_command;
  logic       kind_fft_n;
  logic       kind_fft_q;
  logic       kind_fft_t;
  logic       kind_ifft_c;
  logic       kind_ifft_n;
  logic       kind_ifft_t;
  logic       forward;
  logic       pass_start;
  logic       pass_done;
  logic [2:0] next_pass;
  logic       next_inverse;

  assign forward = kind_fft_n | kind_fft_q | kind_fft_t;
  assign next_pass = start ? 3'd0 : pass + 3'd1;
  assign next_inverse = start ? inverse : inverse_command;
  assign pass_start = start | (pass_done & (pass != 3'd4));

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (pass_done && pass == 3'd4) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass        <= '0;
      kind_fft_n  <= 1'b0;
      kind_fft_q  <= 1'b0;
      kind_fft_t  <= 1'b0;
      kind_ifft_c <= 1'b0;
      kind_ifft_n <= 1'b0;
      kind_ifft_t <= 1'b0;
    end else if (pass_start) begin
      pass        <= next_pass;
      kind_fft_n  <= !next_inverse && next_pass <= 3'd2;
      kind_fft_q  <= !next_inverse && next_pass == 3'd3;
      kind_fft_t  <= !next_inverse && next_pass == 3'd4;
      kind_ifft_c <= next_inverse && next_pass == 3'd0;
      kind_ifft_n <= next_inverse && next_pass >= 3'd1 && next_pass <= 3'd3;
      kind_ifft_t <= next_inverse && next_pass == 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      inverse_command <= inverse;
      antenna_command <= antenna;
      scale_command   <= scale;
    end
  end

  assign busy = active;
  assign capture_pair = antenna_command[1];

  // Schedule of the current pass
  logic       period_long;
  logic       read_every;
  logic       issue_every;
  logic [3:0] read_limit;
  logic [4:0] compute_start;

  assign period_long = !WIDE || kind_ifft_n || kind_ifft_t;
  assign read_every  = WIDE && kind_ifft_c;
  assign issue_every = !(WIDE && (kind_ifft_n || kind_ifft_t));
  assign read_limit  = forward ? 4'd4 : 4'd8;

  always_comb begin
    if (forward) begin
      compute_start = 5'd10;
    end else if (kind_ifft_c) begin
      compute_start = WIDE ? 5'd16 : 5'd24;
    end else begin
      compute_start = WIDE ? 5'd19 : 5'd18;
    end
  end

  // Read side counters
  logic       read_active;
  logic [8:0] read_count;
  logic [4:0] read_group;
  logic [3:0] read_phase;
  logic       read_end;
  logic [2:0] read_index;
  logic       read_slot;
  logic       read_issue;
  logic       read_phase_odd;

  assign read_group = period_long ? read_count[8:4] : read_count[7:3];
  assign read_phase = period_long ? read_count[3:0] : {1'b0, read_count[2:0]};
  assign read_end   = period_long ? (read_count == 9'd511) : (read_count == 9'd255);
  assign read_index = read_every ? read_phase[2:0] : read_phase[3:1];
  assign read_slot  = read_every | ~read_phase[0];
  assign read_issue = read_active && read_slot && ({1'b0, read_index} < read_limit);
  assign read_phase_odd = !read_every && read_phase[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
    end else if (pass_start) begin
      read_active <= 1'b1;
    end else if (read_end) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_count <= '0;
    end else if (read_active) begin
      read_count <= read_count + 9'd1;
    end
  end

  // Compute side counters
  logic       compute_active;
  logic [8:0] compute_count;
  logic [4:0] compute_group;
  logic [3:0] compute_phase;
  logic       compute_end;
  logic       issue;
  logic [3:0] issue_index;
  logic [4:0] first_point;

  assign compute_group = period_long ? compute_count[8:4] : compute_count[7:3];
  assign compute_phase = period_long ? compute_count[3:0] : {1'b0, compute_count[2:0]};
  assign compute_end   = period_long ? (compute_count == 9'd511) : (compute_count == 9'd255);
  assign issue         = compute_active && (issue_every || !compute_phase[0]);
  assign issue_index   = issue_every ? compute_phase : {1'b0, compute_phase[3:1]};
  assign first_point   = WIDE ? {issue_index[2:0], 2'b00} : {issue_index, 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      compute_active <= 1'b0;
    end else if (read_active && read_count == {4'd0, compute_start - 5'd1}) begin
      compute_active <= 1'b1;
    end else if (compute_end) begin
      compute_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_active) begin
      compute_count <= '0;
    end else begin
      compute_count <= compute_count + 9'd1;
    end
  end

  // Address of a memory word or row within a group
  function automatic logic [7:0] word_address(
    input logic       fft_n,
    input logic       fft_q,
    input logic       fft_t,
    input logic       ifft_c,
    input logic       ifft_n,
    input logic [2:0] pass_number,
    input logic       antenna_low,
    input logic [4:0] group,
    input logic [2:0] index,
    input logic       write
  );
    logic [5:0] pair;
    pair = {group, index[0]};
    if (fft_n) begin
      case (pass_number)
        3'd0:    word_address = {antenna_low, index[1:0], group};
        3'd1:    word_address = {antenna_low, group[4:3], index[1:0], group[2:0]};
        default: word_address = {antenna_low, group[4:1], index[1:0], group[0]};
      endcase
    end else if (fft_q || fft_t) begin
      word_address = {antenna_low, group, index[1:0]};
    end else if (ifft_c) begin
      if (write) begin
        word_address = {index[2:1], group, index[0]};
      end else begin
        word_address = {antenna_low, index[1:0], group[0], index[2], group[2:1], group[4]};
      end
    end else if (ifft_n) begin
      case (pass_number)
        3'd1:    word_address = {pair[5:4], index[2:1], pair[3:0]};
        3'd2:    word_address = {pair[5:2], index[2:1], pair[1:0]};
        default: word_address = {pair, index[2:1]};
      endcase
    end else begin
      if (write) begin
        word_address = {index[2:1], pair[1:0], pair[3:2], pair[5:4]};
      end else begin
        word_address = {index[1:0], group, index[2]};
      end
    end
  endfunction

  logic [7:0] read_address;

  assign read_address = word_address(kind_fft_n, kind_fft_q, kind_fft_t, kind_ifft_c, kind_ifft_n,
                                     pass, antenna_command[0], read_group, read_index, 1'b0);

  // Read tags, delayed to the load into the group buffers
  logic [PRODUCT_DELAY:1] tag_read;
  logic [PRODUCT_DELAY:1] tag_product;
  logic [PRODUCT_DELAY:1] tag_buffer;
  logic [PRODUCT_DELAY:1] tag_phase;
  logic [3:1]             tag_half;
  logic [2:0]             tag_index [PRODUCT_DELAY:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_read    <= '0;
      tag_product <= '0;
    end else begin
      tag_read    <= {tag_read[PRODUCT_DELAY-1:1], read_issue};
      tag_product <= {tag_product[PRODUCT_DELAY-1:1], read_active & kind_ifft_c};
    end
  end

  always_ff @(posedge clk) begin
    tag_buffer   <= {tag_buffer[PRODUCT_DELAY-1:1], read_group[0]};
    tag_phase    <= {tag_phase[PRODUCT_DELAY-1:1], read_phase_odd};
    tag_half     <= {tag_half[2:1], read_group[3]};
    tag_index[1] <= read_index;
    for (int stage = 2; stage <= PRODUCT_DELAY; stage++) begin
      tag_index[stage] <= tag_index[stage-1];
    end
  end

  assign correlator_restart = start & inverse;
  assign correlator_issue = read_active & kind_ifft_c;

  // Capture and product words
  logic         word_clock;
  logic         word_load;
  logic [255:0] capture_word;
  logic [127:0] product_rdata;
  logic [127:0] product_word;

  assign word_load = tag_read[2];

  prach_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (forward || kind_ifft_c) begin
      capture_word <= capture_rdata;
    end else begin
      product_word <= product_rdata;
    end
  end

  // Select the correlator inputs from the registered capture word
  always_comb begin
    for (int lane = 0; lane < P; lane++) begin
      if (WIDE) begin
        correlator_samples[lane] = capture_word[32 * (4 * tag_half[3] + lane) +: 32];
      end else begin
        correlator_samples[lane] = capture_word[32 * (4 * tag_half[3] + 2 * tag_phase[3] + lane) +: 32];
      end
    end
  end

  // Load bus
  logic [7:0][31:0] load_bus;
  logic             load_valid;
  logic             load_buffer;
  logic [2:0]       load_index;
  logic             load_phase;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (forward) begin
        load_bus[slot] = capture_word[32 * slot +: 32];
      end else if (kind_ifft_c) begin
        load_bus[slot] = correlator_products[slot % P];
      end else begin
        load_bus[slot] = product_word[32 * (slot % 4) +: 32];
      end
    end
  end

  assign load_valid  = kind_ifft_c ? tag_product[PRODUCT_DELAY] : tag_read[READ_DELAY];
  assign load_buffer = kind_ifft_c ? tag_buffer[PRODUCT_DELAY] : tag_buffer[READ_DELAY];
  assign load_index  = kind_ifft_c ? tag_index[PRODUCT_DELAY] : tag_index[READ_DELAY];
  assign load_phase  = tag_phase[PRODUCT_DELAY];

  // Group buffers, entry [u][b] holds input u of butterfly b
  logic [31:0] entry [2][4][8];
  logic        buffer_clock [2];

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    prach_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (load_valid && load_buffer == 1'(k)),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (buffer_clock[k])
    );

    for (genvar u = 0; u < 4; u++) begin : g_input
      for (genvar b = 0; b < 8; b++) begin : g_butterfly
        logic match;
        logic [2:0] slot;

        assign match = (kind_fft_n && load_index == 3'(u)) ||
                       (kind_fft_q && load_index == 3'(2 * (b / 4) + u / 2)) ||
                       (kind_fft_t && load_index == 3'(b / 2)) ||
                       (kind_ifft_c && load_index == 3'(b) && (WIDE || load_phase == 1'(u / 2))) ||
                       (kind_ifft_n && load_index == 3'(2 * u + b / 4)) ||
                       (kind_ifft_t && load_index == 3'(b));

        assign slot = (kind_fft_n || kind_ifft_n) ? 3'(b) :
                      kind_fft_q ? 3'(4 * (u % 2) + b % 4) : 3'(4 * (b % 2) + u);

        logic [31:0] stored;

        always_ff @(posedge buffer_clock[k]) begin
          if (load_valid && load_buffer == 1'(k) && match) begin
            stored <= load_bus[slot];
          end
        end

        assign entry[k][u][b] = stored;
      end
    end
  end

  // Point order of the outputs, one lane per point
  logic [P-1:0][1:0]       lane_output;
  logic [P-1:0][2:0]       lane_butterfly;
  logic [P-1:0][7:0]       lane_base;
  logic [P-1:0][9:0]       lane_phase;
  logic [P-1:0][3:0][31:0] lane_points;
  logic                    compute_buffer;

  assign compute_buffer = compute_group[0];

  always_comb begin
    for (int lane = 0; lane < P; lane++) begin
      logic [4:0] point;
      logic [9:0] exponent;
      point = first_point + 5'(lane);

      // Map the point to its butterfly and output
      if (kind_fft_n) begin
        lane_output[lane]    = point[4:3];
        lane_butterfly[lane] = point[2:0];
      end else if (kind_fft_q) begin
        lane_output[lane]    = {point[3], point[2]};
        lane_butterfly[lane] = {point[4], point[1:0]};
      end else if (kind_fft_t) begin
        lane_output[lane]    = point[1:0];
        lane_butterfly[lane] = {point[4:3], point[2]};
      end else begin
        lane_output[lane]    = point[4:3];
        lane_butterfly[lane] = {point[2], point[1:0]};
      end

      // Twiddle step of the butterfly
      lane_base[lane] = 8'd0;
      if (kind_fft_n) begin
        case (pass)
          3'd0:    lane_base[lane] = {compute_group, lane_butterfly[lane]};
          3'd1:    lane_base[lane] = {compute_group[2:0], lane_butterfly[lane], 2'b00};
          default: lane_base[lane] = {compute_group[0], lane_butterfly[lane], 4'b0000};
        endcase
      end else if (kind_fft_q) begin
        lane_base[lane] = {lane_butterfly[lane][1:0], 6'd0};
      end else if (kind_ifft_c) begin
        lane_base[lane] = {compute_group, lane_butterfly[lane]};
      end else if (kind_ifft_n) begin
        case (pass)
          3'd1:    lane_base[lane] = {compute_group[2:0], lane_butterfly[lane], 2'b00};
          3'd2:    lane_base[lane] = {compute_group[0], lane_butterfly[lane], 4'b0000};
          default: lane_base[lane] = {lane_butterfly[lane][1:0], 6'd0};
        endcase
      end

      // Twiddle phase, negated for the forward transform
      exponent = (lane_output[lane][0] ? {2'b00, lane_base[lane]} : 10'd0) +
                 (lane_output[lane][1] ? {1'b0, lane_base[lane], 1'b0} : 10'd0);
      lane_phase[lane] = forward ? 10'd0 - exponent : exponent;

      // Gather the four inputs of the butterfly
      for (int u = 0; u < 4; u++) begin
        lane_points[lane][u] = entry[compute_buffer][u][lane_butterfly[lane]];
      end
    end
  end

  // Butterfly lanes
  logic [P-1:0][31:0] lane_result;
  logic [P-1:0]       lane_saturated;
  logic [1:0]         extra_shift;

  assign extra_shift = 2'd1 + {1'b0, scale_command[pass]};

  for (genvar lane = 0; lane < P; lane++) begin : g_lane
    prach_engine_lane u_lane (
      .clk          (clk),
      .points       (lane_points[lane]),
      .output_index (lane_output[lane]),
      .phase        (lane_phase[lane]),
      .inverse      (inverse_command),
      .extra_shift  (extra_shift),
      .result       (lane_result[lane]),
      .saturated    (lane_saturated[lane])
    );
  end

  // Output units: a capture word of 8 points or a row of 4
  logic [4:0] last_point;
  logic       unit_complete;
  logic [2:0] unit_index;
  logic [2:0] unit_slot;
  logic [7:0] write_address;

  assign last_point    = first_point + 5'(P - 1);
  assign unit_complete = forward ? (last_point[2:0] == 3'd7) : (last_point[1:0] == 2'd3);
  assign unit_index    = forward ? {1'b0, last_point[4:3]} : last_point[4:2];
  assign unit_slot     = forward ? first_point[2:0] : {1'b0, first_point[1:0]};
  assign write_address = word_address(kind_fft_n, kind_fft_q, kind_fft_t, kind_ifft_c, kind_ifft_n,
                                      pass, antenna_command[0], compute_group, unit_index, 1'b1);

  // Lane tags
  localparam int LANE_DELAY = 6;

  logic [LANE_DELAY:1] result_valid;
  logic [LANE_DELAY:1] result_complete;
  logic [LANE_DELAY:1] result_last;
  logic [7:0]          result_address [LANE_DELAY:1];
  logic [2:0]          result_slot [LANE_DELAY:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[LANE_DELAY-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    result_complete   <= {result_complete[LANE_DELAY-1:1], unit_complete};
    result_last       <= {result_last[LANE_DELAY-1:1], compute_group == 5'd31 && last_point == 5'd31};
    result_address[1] <= write_address;
    result_slot[1]    <= unit_slot;
    for (int stage = 2; stage <= LANE_DELAY; stage++) begin
      result_address[stage] <= result_address[stage-1];
      result_slot[stage]    <= result_slot[stage-1];
    end
  end

  // Assemble each output unit
  logic             assembly_clock;
  logic [7:0][31:0] assembly;
  logic             unit_write;

  prach_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (result_valid[LANE_DELAY]),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (result_valid[LANE_DELAY] && result_slot[LANE_DELAY] == 3'(slot & ~(P - 1))) begin
        assembly[slot] <= lane_result[slot % P];
      end
    end
  end

  assign unit_write = result_valid[LANE_DELAY] & result_complete[LANE_DELAY];
  assign pass_done  = unit_write & result_last[LANE_DELAY];

  always_ff @(posedge clk) begin
    if (reset) begin
      saturated <= 1'b0;
    end else begin
      saturated <= result_valid[LANE_DELAY] & (|lane_saturated);
    end
  end

  // Capture macro port
  logic capture_read;
  logic capture_write;

  assign capture_read  = read_issue & (forward | kind_ifft_c);
  assign capture_write = unit_write & forward;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_ce <= 1'b0;
      capture_we <= 1'b0;
    end else begin
      capture_ce <= capture_read | capture_write;
      capture_we <= capture_write;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_write) begin
      capture_address <= result_address[LANE_DELAY];
    end else if (capture_read) begin
      capture_address <= read_address;
    end
  end

  assign capture_wdata = assembly;

  // Product memory
  logic       product_read;
  logic       product_write;
  logic       product_ce;
  logic       product_we;
  logic [7:0] product_address;

  assign product_read  = read_issue & (kind_ifft_n | kind_ifft_t);
  assign product_write = unit_write & (kind_ifft_c | kind_ifft_n);

  always_ff @(posedge clk) begin
    if (reset) begin
      product_ce <= 1'b0;
      product_we <= 1'b0;
    end else begin
      product_ce <= product_read | product_write;
      product_we <= product_write;
    end
  end

  always_ff @(posedge clk) begin
    if (product_write) begin
      product_address <= result_address[LANE_DELAY];
    end else if (product_read) begin
      product_address <= read_address;
    end
  end

  prach_sram_256x128 u_prod_mem (
    .clk   (clk),
    .ce    (product_ce),
    .we    (product_we),
    .addr  (product_address),
    .wdata (assembly[3:0]),
    .rdata (product_rdata)
  );

  // Rows to the combiner
  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= unit_write & kind_ifft_t;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_write) begin
      row_address <= result_address[LANE_DELAY];
    end
  end

  assign row_data = assembly[3:0];

  // The schedule keeps reads and writes of one port in different cycles
  assert property (@(posedge clk) disable iff (reset) !(capture_read && capture_write));
  assert property (@(posedge clk) disable iff (reset) !(product_read && product_write));

endmodule
