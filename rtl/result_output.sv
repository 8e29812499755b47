// Lane result registers and the registered result stream at the east edge.
module result_output #(
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [LANES-1:0]     retire,
  input  logic [LANES*128-1:0] retire_abund,
  input  logic [LANES*8-1:0]   retire_x,
  input  logic [LANES*16-1:0]  retire_y,
  input  logic [LANES*8-1:0]   retire_label,
  input  logic [LANES*3-1:0]   retire_flags,
  input  logic                 drop_event,
  output logic [LANES-1:0]     result_free,

  input  logic                 report_valid,
  input  logic [7:0]           report_label,
  input  logic [47:0]          report_data,
  input  logic [3:0]           report_flags,
  output logic                 report_taken,
  output logic                 output_has_report,

  output logic                 res_valid,
  input  logic                 res_ready,
  output logic                 res_kind,
  output logic [7:0]           res_x,
  output logic [15:0]          res_y,
  output logic [7:0]           res_label,
  output logic [127:0]         res_abund,
  output logic [3:0]           res_flags
);

  // LANE RESULT REGISTERS
  logic [LANES-1:0] result_full;
  logic [LANES-1:0] result_taken;
  logic [127:0]     result_abund [LANES];
  logic [7:0]       result_x [LANES];
  logic [15:0]      result_y [LANES];
  logic [7:0]       result_label [LANES];
  logic [2:0]       result_flags [LANES];  // early, capped, converged

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic result_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (retire[l]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    logic [162:0] value;

    always_ff @(posedge result_clk) begin
      value <= {retire_flags[3*l +: 3], retire_label[8*l +: 8], retire_y[16*l +: 16], retire_x[8*l +: 8], retire_abund[128*l +: 128]};
    end

    assign result_abund[l] = value[127:0];
    assign result_x[l] = value[135:128];
    assign result_y[l] = value[151:136];
    assign result_label[l] = value[159:152];
    assign result_flags[l] = value[162:160];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_full <= '0;
    end else begin
      result_full <= retire | (result_full & ~result_taken);
    end
  end

  assign result_free = ~result_full;

  // SOURCE SELECT
  logic         pixel_ready;
  logic         out_open;
  logic         out_load;
  logic         gap_pending;
  logic [127:0] pick_abund;
  logic [7:0]   pick_x;
  logic [15:0]  pick_y;
  logic [7:0]   pick_label;
  logic [2:0]   pick_flags;
  logic         next_kind;
  logic [7:0]   next_x;
  logic [15:0]  next_y;
  logic [7:0]   next_label;
  logic [127:0] next_abund;
  logic [3:0]   next_flags;

  if (LANES == 1) begin : g_pick_single
    always_comb begin
      pick_abund = result_abund[0];
      pick_x = result_x[0];
      pick_y = result_y[0];
      pick_label = result_label[0];
      pick_flags = result_flags[0];
      for (int l = LANES - 1; l >= 0; l--) begin
        if (result_full[l]) begin
          pick_abund = result_abund[l];
          pick_x = result_x[l];
          pick_y = result_y[l];
          pick_label = result_label[l];
          pick_flags = result_flags[l];
        end
      end
    end

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        result_taken[l] = out_open & result_full[l];
        for (int k = 0; k < l; k++) begin
          result_taken[l] = result_taken[l] & ~result_full[k];
        end
      end
    end
  end else begin : g_pick_older
    // The older of two results leaves first; lane 0 wins when both lanes
    // retired at the same edge. first_one is set while lane 1 holds the
    // older result.
    logic first_one;
    logic keep_zero;
    logic keep_one;
    logic pick_one;

    assign keep_zero = result_full[0] & ~result_taken[0];
    assign keep_one = result_full[1] & ~result_taken[1];
    assign pick_one = result_full[1] & (~result_full[0] | first_one);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_one <= 1'b0;
      end else begin
        first_one <= keep_one & (~keep_zero | first_one);
      end
    end

    always_comb begin
      if (pick_one) begin
        pick_abund = result_abund[1];
        pick_x = result_x[1];
        pick_y = result_y[1];
        pick_label = result_label[1];
        pick_flags = result_flags[1];
      end else begin
        pick_abund = result_abund[0];
        pick_x = result_x[0];
        pick_y = result_y[0];
        pick_label = result_label[0];
        pick_flags = result_flags[0];
      end
    end

    assign result_taken[0] = out_open & result_full[0] & ~pick_one;
    assign result_taken[1] = out_open & pick_one;
  end

  assign pixel_ready = |result_full;

  // Only this handshake term follows res_ready, which arrives late in the cycle.
  assign out_open = ~res_valid | res_ready;
  assign out_load = out_open & (pixel_ready | report_valid);
  assign report_taken = out_open & ~pixel_ready & report_valid;

  always_comb begin
    if (pixel_ready) begin
      next_kind = 1'b0;
      next_x = pick_x;
      next_y = pick_y;
      next_label = pick_label;
      next_abund = pick_abund;
      next_flags = {pick_flags[2], gap_pending, pick_flags[1:0]};
    end else begin
      next_kind = 1'b1;
      next_x = 8'd0;
      next_y = 16'd0;
      next_label = report_label;
      next_abund = {80'd0, report_data};
      next_flags = report_flags;
    end
  end

  // GAP FLAG
  // A drop in the cycle of a load stays pending for the next pixel result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_pending <= 1'b0;
    end else if (drop_event) begin
      gap_pending <= 1'b1;
    end else if (out_load && pixel_ready) begin
      gap_pending <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_kind <= 1'b0;
      res_x <= 8'd0;
      res_y <= 16'd0;
      res_label <= 8'd0;
      res_abund <= 128'd0;
      res_flags <= 4'd0;
    end else begin
      res_kind <= next_kind;
      res_x <= next_x;
      res_y <= next_y;
      res_label <= next_label;
      res_abund <= next_abund;
      res_flags <= next_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (out_open) begin
      res_valid <= pixel_ready | report_valid;
    end
  end

  assign output_has_report = res_valid & res_kind;

endmodule
