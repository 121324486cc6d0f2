// Occasion sequencer

module prach_sequencer
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Occasion acceptance
  input  logic        strobe,
  input  config_t     armed,
  input  logic        config_ready,
  output logic        occasion_start,
  output logic        accepted_occasion,
  output logic        dropped_occasion,
  output logic        ignored_strobe,
  input  logic        capture_busy,
  input  logic        capture_done,
  output logic [1:0]  filling,
  output logic        fill_buffer,
  output logic        processing_buffer,

  // Transform engine
  output logic        engine_start,
  output logic        engine_inverse,
  output logic [1:0]  engine_antenna,
  output logic [4:0]  engine_scale,
  input  logic        engine_busy,
  input  logic        engine_saturated,

  // Correlator root parameters
  output logic        root_prepare,
  output logic [9:0]  root_value,
  input  logic        root_ready,
  output logic        root_activate,
  input  logic        correlator_saturated,

  // Combiner
  output logic        profile,
  output logic        first_antenna,
  input  logic        combiner_busy,

  // Detector commands
  output logic        det_start,
  output logic [3:0]  det_root_slot,
  output logic [5:0]  det_occasion,
  output logic [9:0]  det_cyclic_shift,
  output logic [15:0] det_threshold,
  output logic        det_saturated,
  output logic        det_last,
  output logic        det_end_only,
  input  logic        det_busy
);

  // Buffer states
  logic [1:0] full;
  logic [1:0] owned;
  logic [1:0] free;
  logic       oldest;
  logic       new_buffer;
  logic       take;
  logic       release_buffer;
  logic       complete;

  assign free       = ~(filling | full | owned);
  assign new_buffer = free[0] ? 1'b0 : 1'b1;

  // Accept, ignore or drop each strobe
  assign occasion_start    = strobe && config_ready && !capture_busy && (|free);
  assign accepted_occasion = occasion_start;
  assign ignored_strobe    = strobe && (!config_ready || capture_busy);
  assign dropped_occasion  = strobe && config_ready && !capture_busy && !(|free);

  assign complete = capture_done & filling[fill_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      filling <= '0;
      full    <= '0;
      owned   <= '0;
      oldest  <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (occasion_start && new_buffer == 1'(buffer)) begin
          filling[buffer] <= 1'b1;
        end else if (complete && fill_buffer == 1'(buffer)) begin
          filling[buffer] <= 1'b0;
        end
        if (complete && fill_buffer == 1'(buffer)) begin
          full[buffer] <= 1'b1;
        end else if (take && oldest == 1'(buffer)) begin
          full[buffer] <= 1'b0;
        end
        if (take && oldest == 1'(buffer)) begin
          owned[buffer] <= 1'b1;
        end else if (release_buffer && processing_buffer == 1'(buffer)) begin
          owned[buffer] <= 1'b0;
        end
      end

      // Keep the fill order for the engine
      if (complete && !(full[~fill_buffer] && !(take && oldest == ~fill_buffer))) begin
        oldest <= fill_buffer;
      end else if (take && full[~oldest]) begin
        oldest <= ~oldest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_buffer <= 1'b0;
    end else if (occasion_start) begin
      fill_buffer <= new_buffer;
    end
  end

  // Engine fields and occasion number stored with each buffer
  engine_config_t stored_config [2];
  logic [5:0]     stored_number [2];
  logic [5:0]     occasion_count;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_store
    logic store_clock;

    prach_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (occasion_start && new_buffer == 1'(buffer)),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (store_clock)
    );

    engine_config_t fields;
    logic [5:0]     number;

    always_ff @(posedge store_clock) begin
      if (occasion_start && new_buffer == 1'(buffer)) begin
        fields <= engine_fields(armed);
        number <= occasion_count;
      end
    end

    assign stored_config[buffer] = fields;
    assign stored_number[buffer] = number;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occasion_count <= '0;
    end else if (occasion_start) begin
      occasion_count <= occasion_count + 6'd1;
    end
  end

  // Fields of the occasion in process
  engine_config_t settings;
  logic [4:0]     root_total;
  logic [3:0]     last_root;

  assign settings   = stored_config[processing_buffer];
  assign root_total = (settings.root_count > 5'd16) ? 5'd16 : settings.root_count;
  assign last_root  = 4'(root_total - 5'd1);

  function automatic logic [2:0] next_enabled(input logic [3:0] mask, input logic [2:0] after);
    next_enabled = 3'd4;
    for (int index = 3; index >= 0; index--) begin
      if (mask[index] && 3'(index) > after) begin
        next_enabled = 3'(index);
      end
    end
  endfunction

  // Occasion processing
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    FFT_START,
    FFT_WAIT,
    ROOT_START,
    IFFT_START,
    IFFT_WAIT,
    DETECT
  } state_t;

  state_t     state;
  logic       finishing;
  logic       end_only;
  logic [3:0] root_slot;
  logic [1:0] antenna;
  logic [2:0] following;
  logic       nothing_to_do;
  logic [1:0] detector_hold;
  logic       detector_idle;
  logic       saturated;

  assign following     = next_enabled(settings.antenna_mask, {1'b0, antenna});
  assign nothing_to_do = settings.antenna_mask == 4'd0 || settings.root_count == 5'd0;
  assign take          = (state == IDLE) && !finishing && full[oldest];
  assign detector_idle = !det_busy && detector_hold == 2'd0;

  // Find the lowest enabled antenna
  logic [1:0] lowest_antenna;

  always_comb begin
    lowest_antenna = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (settings.antenna_mask[index]) begin
        lowest_antenna = 2'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      finishing     <= 1'b0;
      root_prepare  <= 1'b0;
      detector_hold <= '0;
      saturated     <= 1'b0;
    end else begin
      root_prepare <= 1'b0;
      if (detector_hold != 2'd0) begin
        detector_hold <= detector_hold - 2'd1;
      end
      if (take) begin
        saturated <= 1'b0;
      end else if (engine_saturated || correlator_saturated) begin
        saturated <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (finishing && detector_idle) begin
            finishing <= 1'b0;
          end else if (take) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (nothing_to_do) begin
            state <= DETECT;
          end else begin
            root_prepare <= 1'b1;
            state        <= FFT_START;
          end
        end
        FFT_START: begin
          state <= FFT_WAIT;
        end
        FFT_WAIT: begin
          if (!engine_busy) begin
            state <= following[2] ? ROOT_START : FFT_START;
          end
        end
        ROOT_START: begin
          if (root_ready) begin
            root_prepare <= root_slot != last_root;
            state        <= IFFT_START;
          end
        end
        IFFT_START: begin
          state <= IFFT_WAIT;
        end
        IFFT_WAIT: begin
          if (!engine_busy && !combiner_busy) begin
            state <= following[2] ? DETECT : IFFT_START;
          end
        end
        default: begin
          if (detector_idle) begin
            detector_hold <= 2'd3;
            if (end_only || root_slot == last_root) begin
              finishing <= 1'b1;
              state     <= IDLE;
            end else begin
              state <= ROOT_START;
            end
          end
        end
      endcase
    end
  end

  // Loop variables
  always_ff @(posedge clk) begin
    if (reset) begin
      profile <= 1'b0;
    end else if (take) begin
      profile <= 1'b0;
    end else if (state == DETECT && detector_idle) begin
      profile <= ~profile;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      processing_buffer <= oldest;
    end
    case (state)
      SETUP: begin
        end_only   <= nothing_to_do;
        antenna    <= lowest_antenna;
        root_slot  <= '0;
        root_value <= settings.root[0];
      end
      FFT_WAIT: begin
        if (!engine_busy && following[2]) begin
          antenna <= lowest_antenna;
        end else if (!engine_busy) begin
          antenna <= following[1:0];
        end
      end
      ROOT_START: begin
        first_antenna <= 1'b1;
        root_value    <= settings.root[root_slot + 4'd1];
      end
      IFFT_WAIT: begin
        if (!engine_busy && !combiner_busy) begin
          first_antenna <= 1'b0;
          antenna       <= following[2] ? lowest_antenna : following[1:0];
        end
      end
      DETECT: begin
        if (detector_idle) begin
          root_slot <= root_slot + 4'd1;
        end
      end
      default: begin
      end
    endcase
  end

  assign release_buffer = (state == IDLE) && finishing && detector_idle;
  assign root_activate  = (state == ROOT_START) && root_ready;

  // Commands to the engine
  assign engine_start   = (state == FFT_START) || (state == IFFT_START);
  assign engine_inverse = (state == IFFT_START);
  assign engine_antenna = antenna;
  assign engine_scale   = (state == IFFT_START) ? settings.scale[9:5] : settings.scale[4:0];

  // Commands to the detector
  assign det_start        = (state == DETECT) && detector_idle;
  assign det_root_slot    = root_slot;
  assign det_occasion     = stored_number[processing_buffer];
  assign det_cyclic_shift = settings.cyclic_shift;
  assign det_threshold    = settings.threshold;
  assign det_saturated    = saturated;
  assign det_last         = end_only || root_slot == last_root;
  assign det_end_only     = end_only;

endmodule
