// One solver lane: non-negative coordinate descent on a single pixel.
module solver_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   step_count,
  input  logic [3:0]   waiting,
  input  logic [15:0]  cfg_threshold,
  input  logic [5:0]   cfg_cap,
  input  logic [191:0] gram_digits,

  input  logic         stage_full,
  input  logic [191:0] stage_b,
  input  logic [7:0]   stage_x,
  input  logic [15:0]  stage_y,
  input  logic [7:0]   stage_label,
  input  logic         stage_frame,
  input  logic [1:0]   stage_record,
  input  logic         stage_excluded,

  input  logic         result_free,
  input  logic         fifo_room,

  output logic         busy,
  output logic         take,
  output logic         retire,
  output logic [127:0] retire_abund,
  output logic [7:0]   retire_x,
  output logic [15:0]  retire_y,
  output logic [7:0]   retire_label,
  output logic         retire_frame,
  output logic [1:0]   retire_record,
  output logic         retire_excluded,
  output logic [2:0]   retire_flags
);

  // STATE
  logic [25:0] residual [8];    // two bits below the abundance LSB
  logic [15:0] abundance [8];
  logic [16:0] step_copy [9];    // one per residual tree, the last for x
  logic        step_below;       // |d| < T for the step in flight
  logic        sweep_below;      // every earlier step of the sweep had |d| < T
  logic [5:0]  sweeps;
  logic        stalled;          // would retire, waits for result register or FIFO

  logic [2:0]  step;
  logic        cycle_b;
  logic        sweep_end;
  logic        running;

  assign step = step_count[3:1];
  assign cycle_b = step_count[0];
  assign sweep_end = step_count == 4'd15;
  assign running = busy & ~stalled;

  // CYCLE A: CLAMPED STEP
  logic [23:0] r_pick;           // integer part of r_j
  logic [15:0] x_pick;
  logic [24:0] r_plus_x;
  logic        under_zero;
  logic        over_max;
  logic [16:0] step_next;
  logic [16:0] step_size;
  logic        below_next;

  assign r_pick = residual[step][25:2];
  assign x_pick = abundance[step];

  // Compare r_j against -x_j and XMAX - x_j through the single sum r_j + x_j.
  assign r_plus_x = {r_pick[23], r_pick} + {9'd0, x_pick};
  assign under_zero = r_plus_x[24];
  assign over_max = ~r_plus_x[24] & (r_plus_x[23:0] > 24'd65535);

  always_comb begin
    if (under_zero) begin
      step_next = 17'd0 - {1'b0, x_pick};
    end else if (over_max) begin
      step_next = {1'b0, ~x_pick};
    end else begin
      step_next = r_pick[16:0];
    end
  end

  assign step_size = step_next[16] ? 17'd0 - step_next : step_next;
  assign below_next = step_size < {1'b0, cfg_threshold};

  // Step registers
  logic step_clk;
  logic step_load;

  assign step_load = running & ~cycle_b;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 9; k++) begin
        step_copy[k] <= '0;
      end
      step_below <= 1'b0;
    end else begin
      for (int k = 0; k < 9; k++) begin
        step_copy[k] <= step_next;
      end
      step_below <= below_next;
    end
  end

  // CYCLE B: RESIDUAL UPDATE
  // Each tree sums d * G[k][j] + 2^12 + (~r_k << 13), r_k in quarters of an
  // LSB, and inverts the top 26 bits. That is r_k less the product rounded to
  // the nearest quarter. A floor would bias every step the same way and let
  // the kept residual drift from b - G x. The diagonal digits stand for 1.0,
  // so r_j - d comes out of the same tree exactly. Row sign extension is
  // folded into constant ones, and the last negate bit gets a row of its own
  // because the fraction bits take its place.
  logic [25:0] residual_next [8];

  for (genvar k = 0; k < 8; k++) begin : g_tree
    logic [16:0]      d;
    logic [23:0]      digits;
    logic [7:0][17:0] part;
    logic [7:0]       negate;
    logic [38:0]      row [10];
    logic [38:0]      total;

    assign d = step_copy[k];
    assign digits = gram_digits[24*k +: 24];

    // Booth rows
    for (genvar i = 0; i < 8; i++) begin : g_part
      logic one;
      logic two;

      assign one = digits[3*i];
      assign two = digits[3*i+1];
      assign negate[i] = digits[3*i+2];
      assign part[i] = (({18{one}} & {d[16], d}) | ({18{two}} & {d, 1'b0})) ^ {18{negate[i]}};
    end

    always_comb begin
      for (int i = 0; i < 10; i++) begin
        row[i] = '0;
      end

      row[0][17:0] = part[0];
      row[0][20:18] = {~part[0][17], part[0][17], part[0][17]};
      row[0][38:34] = 5'b11111;

      for (int i = 1; i < 8; i++) begin
        row[i][2*i +: 18] = part[i];
        row[i][2*i+18] = ~part[i][17];
        row[i][2*i+19] = 1'b1;
        row[i][2*i-2] = negate[i-1];
      end

      row[8][38:13] = ~residual[k];
      row[8][12] = 1'b1;
      row[9][14] = negate[7];
    end

    assign total = row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7] + row[8] + row[9];
    assign residual_next[k] = ~26'(total >> 13);
  end

  // Abundance update
  logic [15:0] x_sum;

  assign x_sum = abundance[step] + step_copy[8][15:0];

  // RETIRE TEST
  logic [5:0] sweeps_done;
  logic [5:0] cap_limit;
  logic       converged;
  logic       cap_reached;
  logic       early_allowed;
  logic       finish;

  assign sweeps_done = stalled ? sweeps : sweeps + 6'd1;
  assign cap_limit = (cfg_cap == 6'd0) ? 6'd1 : cfg_cap;
  assign converged = sweep_below & step_below;
  assign cap_reached = sweeps_done >= cap_limit;
  assign early_allowed = (sweeps_done >= 6'd3) && (waiting >= 4'd3);
  assign finish = busy & sweep_end & (converged | cap_reached | early_allowed);
  assign retire = finish & result_free & fifo_room;
  assign take = sweep_end & stage_full & (~busy | retire);

  // RESIDUALS AND ABUNDANCES
  logic data_clk;
  logic data_load;

  assign data_load = (running & cycle_b) | take;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        residual[k] <= '0;
        abundance[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        residual[k] <= take ? {stage_b[24*k +: 24], 2'b00} : residual_next[k];
      end

      for (int k = 0; k < 8; k++) begin
        if (take) begin
          abundance[k] <= '0;
        end else if (step == 3'(k)) begin
          abundance[k] <= x_sum;
        end
      end
    end
  end

  // SWEEP CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stalled <= 1'b0;
      sweeps <= '0;
      sweep_below <= 1'b1;
    end else if (sweep_end) begin
      if (take) begin
        busy <= 1'b1;
        stalled <= 1'b0;
        sweeps <= '0;
        sweep_below <= 1'b1;
      end else if (retire) begin
        busy <= 1'b0;
        stalled <= 1'b0;
      end else if (finish) begin
        stalled <= 1'b1;
        sweeps <= sweeps_done;
        sweep_below <= converged;
      end else if (busy) begin
        stalled <= 1'b0;
        sweeps <= sweeps_done;
        sweep_below <= 1'b1;
      end
    end else if (running & cycle_b) begin
      sweep_below <= sweep_below & step_below;
    end
  end

  // PIXEL TAGS
  logic meta_clk;

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_x <= '0;
      retire_y <= '0;
      retire_label <= '0;
      retire_frame <= 1'b0;
      retire_record <= '0;
      retire_excluded <= 1'b0;
    end else begin
      retire_x <= stage_x;
      retire_y <= stage_y;
      retire_label <= stage_label;
      retire_frame <= stage_frame;
      retire_record <= stage_record;
      retire_excluded <= stage_excluded;
    end
  end

  // RESULT
  // A stalled lane already wrote step 7 into x_7, so its result skips the adder.
  for (genvar k = 0; k < 7; k++) begin : g_result
    assign retire_abund[16*k +: 16] = abundance[k];
  end

  assign retire_abund[127:112] = stalled ? abundance[7] : x_sum;
  assign retire_flags = {~converged & ~cap_reached, ~converged, converged};

endmodule
