// Peak detector

module prach_detector
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         det_start,
  input  logic [3:0]   det_root_slot,
  input  logic [5:0]   det_occasion,
  input  logic [9:0]   det_cyclic_shift,
  input  logic [15:0]  det_threshold,
  input  logic         det_saturated,
  input  logic         det_last,
  input  logic         det_end_only,
  output logic         det_busy,
  output logic         det_rd_ce,
  output logic [7:0]   det_rd_addr,
  input  logic [127:0] det_rd_data,
  output logic         report_valid,
  output logic [63:0]  report_data
);

  // Four wrap bins lead and trail the 1024 bins of a sweep
  localparam logic [10:0] LAST_FEED = 11'd1031;
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;
  localparam logic [20:0] ROUNDING = 21'd512;
  localparam logic [10:0] SHIFT_LIMIT = 11'd839;
  localparam logic [6:0] WINDOW_LIMIT = 7'd64;
  localparam int TAG_WIDTH = 6 + 10 + 32 + 1;

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    COUNT,
    FIRST_SWEEP,
    PRODUCT,
    SECOND_SWEEP,
    FINISH
  } state_t;

  state_t state;
  logic   start;
  logic   sweeping;
  logic   sweep_start;
  logic   sweep_done;

  // Job parameters
  logic        job_clk;
  logic [3:0]  root_slot;
  logic [5:0]  occasion;
  logic [9:0]  cyclic_shift;
  logic [15:0] threshold;
  logic        saturated;
  logic        last_root;

  assign start = det_start && (state == IDLE);

  prach_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (reset) begin
      root_slot    <= '0;
      occasion     <= '0;
      cyclic_shift <= '0;
      threshold    <= '0;
      saturated    <= 1'b0;
      last_root    <= 1'b0;
    end else begin
      root_slot    <= det_root_slot;
      occasion     <= det_occasion;
      cyclic_shift <= det_cyclic_shift;
      threshold    <= det_threshold;
      saturated    <= det_saturated;
      last_root    <= det_last;
    end
  end

  // Window layout
  logic        setup_clk;
  logic        counting;
  logic        count_step;
  logic [20:0] shift_scaled;
  logic [6:0]  window_count;
  logic [10:0] shift_sum;
  logic [20:0] scaled_sum;
  logic [20:0] last_scaled;
  logic [10:0] window0_end;
  logic [5:0]  first_window;
  logic [10:0] noise_bins;

  assign counting   = (state == COUNT);
  assign count_step = (cyclic_shift != 10'd0)
                   && (window_count != WINDOW_LIMIT)
                   && ((shift_sum + 11'(cyclic_shift)) <= SHIFT_LIMIT);

  prach_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      ((state == SCALE) || counting),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (setup_clk)
  );

  // Count the windows as W = min(64, floor(839 / N)) by repeated addition
  always_ff @(posedge setup_clk) begin
    if (reset) begin
      shift_scaled <= '0;
      window_count <= '0;
      shift_sum    <= '0;
      scaled_sum   <= '0;
      last_scaled  <= '0;
      window0_end  <= '0;
      first_window <= '0;
      noise_bins   <= '0;
    end else if (!counting) begin
      shift_scaled <= 21'(cyclic_shift) * 21'd1250;
      window_count <= '0;
      shift_sum    <= '0;
      scaled_sum   <= ROUNDING;
      last_scaled  <= ROUNDING;
    end else if (count_step) begin
      window_count <= window_count + 7'd1;
      shift_sum    <= shift_sum + 11'(cyclic_shift);
      scaled_sum   <= scaled_sum + shift_scaled;
      last_scaled  <= scaled_sum;
    end else if (cyclic_shift == 10'd0) begin
      window_count <= 7'd1;
      window0_end  <= 11'd1024;
      first_window <= 6'd0;
      noise_bins   <= 11'd1023;
    end else begin
      window0_end  <= (window_count == 7'd0) ? 11'd0 : 11'((shift_scaled + ROUNDING) >> 10);
      first_window <= (window_count == 7'd0) ? 6'd0 : 6'(window_count - 7'd1);
      noise_bins   <= 11'd1024 - 11'(window_count);
    end
  end

  // Sequence the job
  // Busy stays high through the first idle cycle, in which the last report is presented.
  logic        feeding;
  logic [10:0] feed_index;
  logic [3:0]  drain_count;
  logic [4:0]  product_step;
  logic [15:0] detection_count;
  logic        detection_valid;
  logic [63:0] detection_data;

  assign sweeping   = (state == FIRST_SWEEP) || (state == SECOND_SWEEP);
  assign sweep_done = sweeping && !sweep_start && !feeding && (drain_count == 4'd0);

  // Start each sweep one cycle after the window layout has settled
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= (counting && !count_step) || ((state == PRODUCT) && (product_step == 5'd16));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      det_busy     <= 1'b0;
      product_step <= '0;
    end else begin
      case (state)
        IDLE: begin
          det_busy <= start;
          if (start) begin
            state <= det_end_only ? FINISH : SCALE;
          end
        end
        SCALE: begin
          state <= COUNT;
        end
        COUNT: begin
          if (!count_step) begin
            state <= FIRST_SWEEP;
          end
        end
        FIRST_SWEEP: begin
          if (sweep_done) begin
            state        <= PRODUCT;
            product_step <= '0;
          end
        end
        PRODUCT: begin
          product_step <= product_step + 5'd1;
          if (product_step == 5'd16) begin
            state <= SECOND_SWEEP;
          end
        end
        SECOND_SWEEP: begin
          if (sweep_done) begin
            state <= last_root ? FINISH : IDLE;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Feed counter and drain delay
  always_ff @(posedge clk) begin
    if (reset) begin
      feeding     <= 1'b0;
      feed_index  <= '0;
      drain_count <= '0;
    end else if (sweep_start) begin
      feeding     <= 1'b1;
      feed_index  <= '0;
      drain_count <= DRAIN_CYCLES;
    end else if (feeding) begin
      feed_index <= feed_index + 11'd1;
      if (feed_index == LAST_FEED) begin
        feeding <= 1'b0;
      end
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // Profile reads, one word per four bins
  // The feed starts four bins early and ends four bins late, so that bins 0 to 3 and 1020 to 1023
  // have their cyclic neighbours in the shift register.
  logic [9:0]  feed_bin;
  logic        read_valid;
  logic [1:0]  read_slot;
  logic [10:0] read_index;

  assign feed_bin = 10'(feed_index - 11'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      det_rd_ce   <= 1'b0;
      det_rd_addr <= '0;
      read_valid  <= 1'b0;
      read_slot   <= '0;
      read_index  <= '0;
    end else begin
      det_rd_ce   <= feeding && (feed_bin[1:0] == 2'd0);
      det_rd_addr <= feed_bin[9:2];
      read_valid  <= feeding;
      read_slot   <= feed_bin[1:0];
      read_index  <= feed_index;
    end
  end

  // Register the read word
  logic         data_read;
  logic         data_valid;
  logic [1:0]   data_slot;
  logic [10:0]  data_index;
  logic         word_clk;
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_read  <= 1'b0;
      data_valid <= 1'b0;
      data_slot  <= '0;
      data_index <= '0;
    end else begin
      data_read  <= det_rd_ce;
      data_valid <= read_valid;
      data_slot  <= read_slot;
      data_index <= read_index;
    end
  end

  prach_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (data_read),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset) begin
      word <= '0;
    end else begin
      word <= det_rd_data;
    end
  end

  // Shift the bins through a nine-bin neighbourhood
  logic              hold_valid;
  logic [1:0]        hold_slot;
  logic [10:0]       hold_index;
  logic [8:0][31:0]  neighbourhood;
  logic              shift_valid;
  logic [10:0]       shift_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_slot  <= '0;
      hold_index <= '0;
    end else begin
      hold_valid <= data_valid;
      hold_slot  <= data_slot;
      hold_index <= data_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      neighbourhood <= '0;
      shift_valid   <= 1'b0;
      shift_index   <= '0;
    end else begin
      shift_valid <= hold_valid;
      shift_index <= hold_index;
      if (hold_valid) begin
        neighbourhood <= {neighbourhood[7:0], word[32 * hold_slot +: 32]};
      end
    end
  end

  // Centre bin, sidelobe rule and window membership
  logic        center_valid;
  logic [9:0]  center_bin;
  logic [31:0] center_power;
  logic [33:0] near_bound;
  logic [35:0] far_bound;
  logic        near_clear;
  logic        far_clear;
  logic        side_clear;
  logic        in_window0;
  logic [10:0] next_reach;
  logic        reaches;
  logic        opens;
  logic        tiled;
  logic [5:0]  next_window;
  logic [20:0] next_scaled;
  logic [5:0]  current_window;
  logic [9:0]  current_start;
  logic [9:0]  open_start;

  assign center_valid = shift_valid && (shift_index >= 11'd8);
  assign center_bin   = 10'(shift_index - 11'd8);
  assign center_power = neighbourhood[4];

  // Bound bins 1 and 2 away by four times the centre, bins 3 and 4 away by sixteen times
  assign near_bound = {center_power, 2'b00};
  assign far_bound  = {center_power, 4'b0000};
  assign near_clear = ({2'b00, neighbourhood[2]} <= near_bound)
                   && ({2'b00, neighbourhood[3]} <= near_bound)
                   && ({2'b00, neighbourhood[5]} <= near_bound)
                   && ({2'b00, neighbourhood[6]} <= near_bound);
  assign far_clear  = ({4'b0000, neighbourhood[0]} <= far_bound)
                   && ({4'b0000, neighbourhood[1]} <= far_bound)
                   && ({4'b0000, neighbourhood[7]} <= far_bound)
                   && ({4'b0000, neighbourhood[8]} <= far_bound);
  assign side_clear = near_clear && far_clear;

  // Window v opens at bin 1024 - R(v * N), tested as bin + R(v * N) >= 1024
  assign in_window0 = {1'b0, center_bin} < window0_end;
  assign next_reach = next_scaled[20:10];
  assign reaches    = ({1'b0, center_bin} + next_reach) >= 11'd1024;
  assign opens      = center_valid && !in_window0 && (next_window != 6'd0) && reaches;
  assign open_start = 10'(11'd1024 - next_reach);

  always_ff @(posedge clk) begin
    if (reset) begin
      tiled          <= 1'b0;
      next_window    <= '0;
      next_scaled    <= '0;
      current_window <= '0;
      current_start  <= '0;
    end else if (sweep_start) begin
      tiled       <= 1'b0;
      next_window <= first_window;
      next_scaled <= last_scaled;
    end else if (opens) begin
      tiled          <= 1'b1;
      next_window    <= next_window - 6'd1;
      next_scaled    <= next_scaled - shift_scaled;
      current_window <= next_window;
      current_start  <= open_start;
    end
  end

  logic        bin_valid;
  logic [31:0] bin_power;
  logic [9:0]  bin_index;
  logic        bin_side_clear;
  logic        bin_in_window;
  logic        bin_first;
  logic [5:0]  bin_window;
  logic [9:0]  bin_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_valid      <= 1'b0;
      bin_power      <= '0;
      bin_index      <= '0;
      bin_side_clear <= 1'b0;
      bin_in_window  <= 1'b0;
      bin_first      <= 1'b0;
      bin_window     <= '0;
      bin_start      <= '0;
    end else begin
      bin_valid      <= center_valid;
      bin_power      <= center_power;
      bin_index      <= center_bin;
      bin_side_clear <= side_clear;
      bin_in_window  <= in_window0 || opens || tiled;
      bin_first      <= (in_window0 && (center_bin == 10'd0)) || opens;
      bin_window     <= in_window0 ? 6'd0 : (opens ? next_window : current_window);
      bin_start      <= in_window0 ? 10'd0 : (opens ? open_start : current_start);
    end
  end

  // First maximum of each window
  logic        peak_active;
  logic        peak_take;
  logic        peak_emit;
  logic [31:0] peak_power;
  logic [9:0]  peak_bin;
  logic        peak_side_clear;
  logic [5:0]  peak_window;
  logic [9:0]  peak_start;

  assign peak_emit = peak_active && (!bin_valid || !bin_in_window || bin_first);
  assign peak_take = bin_valid && bin_in_window && (bin_first || (bin_power > peak_power));

  always_ff @(posedge clk) begin
    if (reset) begin
      peak_active     <= 1'b0;
      peak_power      <= '0;
      peak_bin        <= '0;
      peak_side_clear <= 1'b0;
      peak_window     <= '0;
      peak_start      <= '0;
    end else begin
      peak_active <= bin_valid && bin_in_window;
      if (peak_take) begin
        peak_power      <= bin_power;
        peak_bin        <= bin_index;
        peak_side_clear <= bin_side_clear;
      end
      if (bin_valid && bin_first) begin
        peak_window <= bin_window;
        peak_start  <= bin_start;
      end
    end
  end

  logic        candidate_valid;
  logic [31:0] candidate_power;
  logic [9:0]  candidate_delay;
  logic [5:0]  candidate_window;
  logic        candidate_side_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid      <= 1'b0;
      candidate_power      <= '0;
      candidate_delay      <= '0;
      candidate_window     <= '0;
      candidate_side_clear <= 1'b0;
    end else begin
      candidate_valid <= peak_emit;
      if (peak_emit) begin
        candidate_power      <= peak_power;
        candidate_delay      <= peak_bin - peak_start;
        candidate_window     <= peak_window;
        candidate_side_clear <= peak_side_clear;
      end
    end
  end

  // Profile sum S and peak sum Q
  logic [41:0] power_sum;
  logic [37:0] peak_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      power_sum <= '0;
      peak_sum  <= '0;
    end else if (counting) begin
      power_sum <= '0;
      peak_sum  <= '0;
    end else if (state == FIRST_SWEEP) begin
      if (bin_valid) begin
        power_sum <= power_sum + 42'(bin_power);
      end
      if (candidate_valid) begin
        peak_sum <= peak_sum + 38'(candidate_power);
      end
    end
  end

  // Threshold times noise power, one bit of the threshold per step
  logic        product_clk;
  logic [41:0] noise_power;
  logic [42:0] product_high;
  logic [15:0] product_low;
  logic [42:0] partial_sum;
  logic [58:0] threshold_product;

  prach_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (state == PRODUCT),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (product_clk)
  );

  assign partial_sum = product_high + (product_low[0] ? {1'b0, noise_power} : 43'd0);

  always_ff @(posedge product_clk) begin
    if (reset) begin
      noise_power  <= '0;
      product_high <= '0;
      product_low  <= '0;
    end else if (product_step == 5'd0) begin
      noise_power  <= power_sum - 42'(peak_sum);
      product_high <= '0;
      product_low  <= threshold;
    end else begin
      product_high <= {1'b0, partial_sum[42:1]};
      product_low  <= {partial_sum[0], product_low[15:1]};
    end
  end

  assign threshold_product = {product_high, product_low};

  // Noise bins times peak power
  logic                 scaled_valid;
  logic [42:0]          scaled_power;
  logic [TAG_WIDTH-1:0] scaled_tag;
  logic [5:0]           scaled_window;
  logic [9:0]           scaled_delay;
  logic [31:0]          scaled_peak;
  logic                 scaled_side_clear;

  prach_detector_multiplier #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_multiplier (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (candidate_valid && (state == SECOND_SWEEP)),
    .factor    (noise_bins),
    .value     (candidate_power),
    .in_tag    ({candidate_window, candidate_delay, candidate_power, candidate_side_clear}),
    .out_valid (scaled_valid),
    .product   (scaled_power),
    .out_tag   (scaled_tag)
  );

  assign {scaled_window, scaled_delay, scaled_peak, scaled_side_clear} = scaled_tag;

  // Threshold comparison and detection report
  assign detection_valid = scaled_valid
                        && scaled_side_clear
                        && ({8'h00, scaled_power, 8'h00} > threshold_product);
  assign detection_data  = {prach_pkg::REPORT_DETECTION, 3'b000, saturated, occasion, root_slot,
                            scaled_window, scaled_delay, scaled_peak};

  // Report output
  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid    <= 1'b0;
      report_data     <= '0;
      detection_count <= '0;
    end else begin
      report_valid <= 1'b0;
      if (state == FINISH) begin
        report_valid    <= 1'b1;
        report_data     <= {prach_pkg::REPORT_OCCASION_END, 3'b000, saturated, occasion, 4'h0,
                            detection_count, 32'h0000_0000};
        detection_count <= '0;
      end else if (detection_valid) begin
        report_valid    <= 1'b1;
        report_data     <= detection_data;
        detection_count <= detection_count + 16'd1;
      end
    end
  end

endmodule
