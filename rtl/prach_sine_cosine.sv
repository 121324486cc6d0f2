// Sine and cosine of a 10-bit phase

module prach_sine_cosine (
  input  logic [9:0]         phase,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [9:0]  cosine_phase;
  logic [8:0]  sine_index;
  logic [8:0]  cosine_index;
  logic [15:0] sine_magnitude;
  logic [15:0] cosine_magnitude;

  // Fold each phase into the first quadrant
  assign cosine_phase = phase + 10'd256;
  assign sine_index   = phase[8] ? 9'd256 - {1'b0, phase[7:0]} : {1'b0, phase[7:0]};
  assign cosine_index = cosine_phase[8] ? 9'd256 - {1'b0, cosine_phase[7:0]} : {1'b0, cosine_phase[7:0]};

  prach_sine_rom u_sine_rom (
    .index (sine_index),
    .value (sine_magnitude)
  );

  prach_sine_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  // Restore the sign of the lower half-turn
  assign sine   = phase[9] ? -$signed(sine_magnitude) : $signed(sine_magnitude);
  assign cosine = cosine_phase[9] ? -$signed(cosine_magnitude) : $signed(cosine_magnitude);

endmodule
