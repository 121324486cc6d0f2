// Root parameters by serial arithmetic mod 839

module prach_correlator_root (
  input  logic           clk,
  input  logic           reset,
  input  logic           start,
  input  logic [9:0]     root,
  output logic           ready,
  output logic [9:0]     inverse,
  output logic [3:0][9:0] phase_start,
  output logic [3:0][9:0] step_start
);

  localparam logic [9:0] MODULUS = 10'd839;
  localparam logic [9:0] EXPONENT = 10'd837;
  localparam logic [9:0] HALF = 10'd420;

  // Per stream: phase at n = 0 is inverse * PHASE_FACTOR + PHASE_OFFSET,
  // step at n = 0 is inverse * STEP_FACTOR + 420, all mod 839
  localparam logic [3:0][9:0] PHASE_FACTOR = {10'd280, 10'd549, 10'd24, 10'd105};
  localparam logic [3:0][9:0] PHASE_OFFSET = {10'd501, 10'd373, 10'd757, 10'd629};
  localparam logic [3:0][9:0] STEP_FACTOR  = {10'd583, 10'd327, 10'd256, 10'd0};

  typedef enum logic [2:0] {
    IDLE,
    REDUCE,
    POWER,
    SCALE,
    OFFSET
  } state_t;

  function automatic logic [9:0] add_mod(input logic [9:0] left, input logic [9:0] right);
    logic [10:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    add_mod = (sum >= {1'b0, MODULUS}) ? 10'(sum - {1'b0, MODULUS}) : sum[9:0];
  endfunction

  state_t          state;
  logic [3:0]      round;
  logic [3:0]      step;
  logic [9:0]      result;
  logic [9:0]      base;
  logic [9:0]      shifted;
  logic [9:0]      result_sum;
  logic [9:0]      base_sum;
  logic [9:0]      result_next;
  logic [9:0]      base_next;
  logic [3:0][9:0] phase_sum;
  logic [3:0][9:0] step_sum;

  assign result_next = result[step] ? add_mod(result_sum, shifted) : result_sum;
  assign base_next   = base[step] ? add_mod(base_sum, shifted) : base_sum;

  // Sequence the square-and-multiply rounds and the constant products
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REDUCE;
            ready <= 1'b0;
          end
        end
        REDUCE: begin
          state <= POWER;
        end
        POWER: begin
          if (round == 4'd9 && step == 4'd9) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (step == 4'd9) begin
            state <= OFFSET;
          end
        end
        default: begin
          state <= IDLE;
          ready <= 1'b1;
        end
      endcase
    end
  end

  // Reduce the root, then raise it to 837 with one shared doubling chain
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        base <= root;
      end
      REDUCE: begin
        if (base >= MODULUS) begin
          base    <= base - MODULUS;
          shifted <= base - MODULUS;
        end else begin
          shifted <= base;
        end
        result     <= 10'd1;
        result_sum <= '0;
        base_sum   <= '0;
        round      <= '0;
        step       <= '0;
      end
      POWER: begin
        if (step == 4'd9) begin
          if (EXPONENT[round]) begin
            result  <= result_next;
            shifted <= round == 4'd9 ? result_next : base_next;
          end else begin
            shifted <= round == 4'd9 ? result : base_next;
          end
          base       <= base_next;
          result_sum <= '0;
          base_sum   <= '0;
          round      <= round + 4'd1;
          step       <= '0;
        end else begin
          result_sum <= result_next;
          base_sum   <= base_next;
          shifted    <= add_mod(shifted, shifted);
          step       <= step + 4'd1;
        end
        phase_sum <= '0;
        step_sum  <= '0;
      end
      SCALE: begin
        for (int stream = 0; stream < 4; stream++) begin
          if (PHASE_FACTOR[stream][step]) begin
            phase_sum[stream] <= add_mod(phase_sum[stream], shifted);
          end
          if (STEP_FACTOR[stream][step]) begin
            step_sum[stream] <= add_mod(step_sum[stream], shifted);
          end
        end
        shifted <= add_mod(shifted, shifted);
        step    <= step + 4'd1;
      end
      default: begin
        inverse <= result;
        for (int stream = 0; stream < 4; stream++) begin
          phase_start[stream] <= add_mod(phase_sum[stream], PHASE_OFFSET[stream]);
          step_start[stream]  <= add_mod(step_sum[stream], HALF);
        end
      end
    endcase
  end

endmodule
