// Half-band and channel FIR taps

module prach_fir_coefficients (
  input  logic        channel,
  input  logic [5:0]  tap,
  output logic [15:0] coefficient
);

  logic [4:0]  mirrored;
  logic [15:0] half_band_tap;
  logic [15:0] channel_tap;

  // Fold the upper half of the symmetric channel taps onto the lower
  assign mirrored = (tap < 6'd24) ? tap[4:0] : 5'(6'd47 - tap);

  // Look up the non-zero half-band taps, oldest sample first
  always_comb begin
    case (tap[2:0])
      3'd0:    half_band_tap = 16'sd185;
      3'd1:    half_band_tap = -16'sd1773;
      3'd2:    half_band_tap = 16'sd9756;
      3'd3:    half_band_tap = 16'sd16432;
      3'd4:    half_band_tap = 16'sd9756;
      3'd5:    half_band_tap = -16'sd1773;
      default: half_band_tap = 16'sd185;
    endcase
  end

  // Look up the first half of the channel taps
  always_comb begin
    case (mirrored)
      5'd0:    channel_tap = -16'sd8;
      5'd1:    channel_tap = -16'sd27;
      5'd2:    channel_tap = -16'sd21;
      5'd3:    channel_tap = 16'sd29;
      5'd4:    channel_tap = 16'sd81;
      5'd5:    channel_tap = 16'sd54;
      5'd6:    channel_tap = -16'sd70;
      5'd7:    channel_tap = -16'sd180;
      5'd8:    channel_tap = -16'sd113;
      5'd9:    channel_tap = 16'sd141;
      5'd10:   channel_tap = 16'sd348;
      5'd11:   channel_tap = 16'sd212;
      5'd12:   channel_tap = -16'sd258;
      5'd13:   channel_tap = -16'sd623;
      5'd14:   channel_tap = -16'sd376;
      5'd15:   channel_tap = 16'sd454;
      5'd16:   channel_tap = 16'sd1103;
      5'd17:   channel_tap = 16'sd675;
      5'd18:   channel_tap = -16'sd838;
      5'd19:   channel_tap = -16'sd2135;
      5'd20:   channel_tap = -16'sd1419;
      5'd21:   channel_tap = 16'sd2035;
      5'd22:   channel_tap = 16'sd6895;
      default: channel_tap = 16'sd10425;
    endcase
  end

  assign coefficient = channel ? channel_tap : half_band_tap;

endmodule
