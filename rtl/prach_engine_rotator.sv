// Complex rotation with rounding

module prach_engine_rotator #(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  input  logic signed [15:0]      cosine,
  input  logic signed [15:0]      sine,
  input  logic signed [15:0]      sine_negated,
  input  logic [1:0]              extra_shift,
  output logic signed [15:0]      out_i,
  output logic signed [15:0]      out_q,
  output logic                    saturated
);

  localparam int PART = WIDTH + 5;
  localparam int SUM = WIDTH + 19;

  // Products by coefficient nibble: ic, qn (real part), qc, is (imaginary part)
  logic signed [PART-1:0] partial [4][4];
  logic [1:0]             shift_part;
  logic [1:0]             shift_carry;
  logic [1:0]             shift_sum;

  function automatic logic signed [4:0] nibble(input logic [15:0] value, input int index);
    if (index == 3) begin
      nibble = {value[15], value[15:12]};
    end else begin
      nibble = {1'b0, value[4 * index +: 4]};
    end
  endfunction

  // Form the nibble products
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      partial[0][index] <= PART'(in_i * nibble(cosine, index));
      partial[1][index] <= PART'(in_q * nibble(sine_negated, index));
      partial[2][index] <= PART'(in_q * nibble(cosine, index));
      partial[3][index] <= PART'(in_i * nibble(sine, index));
    end
    shift_part <= extra_shift;
  end

  // Reduce the eight terms of each part and the rounding constant to two words
  function automatic logic [2*SUM-1:0] carry_save(input logic [SUM-1:0] a, input logic [SUM-1:0] b,
                                                  input logic [SUM-1:0] c);
    logic [SUM-1:0] sum_bits;
    logic [SUM-1:0] carry_bits;
    sum_bits   = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    carry_save = {carry_bits, sum_bits};
  endfunction

  function automatic logic [2*SUM-1:0] reduce(input logic [8:0][SUM-1:0] terms);
    logic [SUM-1:0] level1 [6];
    logic [SUM-1:0] level2 [4];
    logic [SUM-1:0] level3 [3];
    {level1[1], level1[0]} = carry_save(terms[0], terms[1], terms[2]);
    {level1[3], level1[2]} = carry_save(terms[3], terms[4], terms[5]);
    {level1[5], level1[4]} = carry_save(terms[6], terms[7], terms[8]);
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    reduce = carry_save(level3[0], level3[1], level3[2]);
  endfunction

  logic [SUM-1:0]       rounding;
  logic [8:0][SUM-1:0]  terms_i;
  logic [8:0][SUM-1:0]  terms_q;
  logic [SUM-1:0]       save_i [2];
  logic [SUM-1:0]       save_q [2];
  logic signed [SUM-1:0] sum_i;
  logic signed [SUM-1:0] sum_q;

  assign rounding = SUM'(1) << (5'd14 + 5'(shift_part));

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      terms_i[2 * index]     = SUM'(partial[0][index]) << (4 * index);
      terms_i[2 * index + 1] = SUM'(partial[1][index]) << (4 * index);
      terms_q[2 * index]     = SUM'(partial[2][index]) << (4 * index);
      terms_q[2 * index + 1] = SUM'(partial[3][index]) << (4 * index);
    end
    terms_i[8] = rounding;
    terms_q[8] = rounding;
  end

  always_ff @(posedge clk) begin
    {save_i[1], save_i[0]} <= reduce(terms_i);
    {save_q[1], save_q[0]} <= reduce(terms_q);
    shift_carry            <= shift_part;
  end

  // Add the two words
  always_ff @(posedge clk) begin
    sum_i     <= save_i[0] + save_i[1];
    sum_q     <= save_q[0] + save_q[1];
    shift_sum <= shift_carry;
  end

  // Drop the fraction and clamp to 16 bits
  logic signed [SUM-16:0] scaled_i;
  logic signed [SUM-16:0] scaled_q;
  logic                   overflow_i;
  logic                   overflow_q;

  always_comb begin
    case (shift_sum)
      2'd0:    scaled_i = sum_i[SUM-1:15];
      2'd1:    scaled_i = {sum_i[SUM-1], sum_i[SUM-1:16]};
      default: scaled_i = {{2{sum_i[SUM-1]}}, sum_i[SUM-1:17]};
    endcase
    case (shift_sum)
      2'd0:    scaled_q = sum_q[SUM-1:15];
      2'd1:    scaled_q = {sum_q[SUM-1], sum_q[SUM-1:16]};
      default: scaled_q = {{2{sum_q[SUM-1]}}, sum_q[SUM-1:17]};
    endcase
  end

  assign overflow_i = (scaled_i[SUM-16:15] != {(SUM-30){scaled_i[15]}});
  assign overflow_q = (scaled_q[SUM-16:15] != {(SUM-30){scaled_q[15]}});
  assign out_i = overflow_i ? {scaled_i[SUM-16], {15{~scaled_i[SUM-16]}}} : scaled_i[15:0];
  assign out_q = overflow_q ? {scaled_q[SUM-16], {15{~scaled_q[SUM-16]}}} : scaled_q[15:0];
  assign saturated = overflow_i | overflow_q;

endmodule
