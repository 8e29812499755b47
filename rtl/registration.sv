// Line offset and bilinear subpixel alignment, one channel a cycle.
module registration (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [1151:0] window,
  input  logic          window_valid,
  input  logic [15:0]   cfg_offsets,
  input  logic [191:0]  cfg_weights,
  output logic [13:0]   sample,
  output logic [3:0]    sample_channel,
  output logic          sample_valid
);

  // CHANNEL SEQUENCE
  logic [3:0] channel;
  logic       running;
  logic       select;

  assign select = window_valid || running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= 4'd0;
      running <= 1'b0;
    end else if (select) begin
      channel <= channel + 4'd1;
      running <= channel != 4'd15;
    end
  end

  // TAP SELECT
  logic [71:0] channel_window [16];
  logic [11:0] channel_weights [16];
  logic [71:0] taps;
  logic [11:0] taps_top [2];     // line y - L - 1, columns x - 1 and x
  logic [11:0] taps_bottom [2];  // line y - L

  for (genvar c = 0; c < 16; c++) begin : g_channel
    assign channel_window[c]  = window[c * 72 +: 72];
    assign channel_weights[c] = cfg_weights[c * 12 +: 12];
  end

  assign taps = channel_window[channel];

  always_comb begin
    for (int col = 0; col < 2; col++) begin
      if (cfg_offsets[channel]) begin
        taps_top[col]    = taps[(4 + col) * 12 +: 12];
        taps_bottom[col] = taps[(2 + col) * 12 +: 12];
      end else begin
        taps_top[col]    = taps[(2 + col) * 12 +: 12];
        taps_bottom[col] = taps[col * 12 +: 12];
      end
    end
  end

  // TAP REGISTERS
  logic        tap_clk;
  logic        tap_valid;
  logic [3:0]  tap_channel;
  logic [11:0] p00;
  logic [11:0] p01;
  logic [11:0] p10;
  logic [11:0] p11;
  logic [5:0]  tap_wx;
  logic [5:0]  tap_wy;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_channel <= channel;
    p00         <= taps_top[0];
    p01         <= taps_top[1];
    p10         <= taps_bottom[0];
    p11         <= taps_bottom[1];
    tap_wx      <= channel_weights[channel][5:0];
    tap_wy      <= channel_weights[channel][11:6];
  end

  // HORIZONTAL
  // P0 * (64 - WX) + P1 * WX is formed as P0 * 64 + (P1 - P0) * WX, which
  // needs one multiplier per line instead of two.
  logic signed [12:0] top_slope;
  logic signed [12:0] bottom_slope;
  logic signed [17:0] top_step;     // modulo 2^18, as is the sum
  logic signed [17:0] bottom_step;
  logic [17:0]        top_next;
  logic [17:0]        bottom_next;

  assign top_slope    = signed'({1'b0, p01}) - signed'({1'b0, p00});
  assign bottom_slope = signed'({1'b0, p11}) - signed'({1'b0, p10});
  assign top_step     = top_slope * signed'({1'b0, tap_wx});
  assign bottom_step  = bottom_slope * signed'({1'b0, tap_wx});
  assign top_next     = {p00, 6'd0} + top_step;
  assign bottom_next  = {p10, 6'd0} + bottom_step;

  logic        line_clk;
  logic        line_valid;
  logic [3:0]  line_channel;
  logic [17:0] top;
  logic [17:0] bottom;
  logic [5:0]  line_wy;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_channel <= tap_channel;
    top          <= top_next;
    bottom       <= bottom_next;
    line_wy      <= tap_wy;
  end

  // VERTICAL
  logic signed [18:0] vertical_slope;
  logic signed [23:0] vertical_step;  // modulo 2^24, as is the sum
  logic [23:0]        vertical_sum;

  assign vertical_slope = signed'({1'b0, bottom}) - signed'({1'b0, top});
  assign vertical_step  = vertical_slope * signed'({1'b0, line_wy});
  assign vertical_sum   = {top, 6'd0} + vertical_step;

  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_channel <= line_channel;
    sample         <= 14'(vertical_sum >> 10);
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid    <= 1'b0;
      line_valid   <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      tap_valid    <= select;
      line_valid   <= tap_valid;
      sample_valid <= line_valid;
    end
  end

endmodule
