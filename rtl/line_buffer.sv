// Line buffers of three lines for every channel, and the window around column x.
module line_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sram_run,
  input  logic          scan_en,
  input  logic          beat_accept,
  input  logic          beat_new_line,
  input  logic          beat_new_frame,
  input  logic [191:0]  beat_data,
  input  logic [7:0]    meta_x,
  input  logic [15:0]   meta_y,
  input  logic [5:0]    pipe_phase,
  input  logic          clear_active,
  input  logic [7:0]    clear_addr,
  output logic [1151:0] window,
  output logic          window_valid
);

  // The column x - 1 registers take column x after registration has read
  // its last channel (phase 19), ready for the next pixel. At x = 0 they take
  // column x at phase 3 as well, which replicates the left edge without a mux.
  localparam logic [5:0] EdgePhase = 6'd3;
  localparam logic [5:0] SavePhase = 6'd20;

  // SLOT POINTER
  logic [1:0] slot;         // slot of line y
  logic [1:0] slot_next;

  always_comb begin
    slot_next = slot;
    if (beat_new_frame) begin
      slot_next = 2'd0;
    end else if (beat_new_line) begin
      slot_next = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (beat_accept) begin
      slot <= slot_next;
    end
  end

  // SRAM CONTROL
  // Each slot has its own control registers, placed in its channel, although
  // the addresses are equal. The write data comes straight from beat_data,
  // which holds zeros during the clear.
  logic [2:0] sram_enable;
  logic [2:0] sram_write;
  logic [2:0] sram_read;
  logic [7:0] sram_address [3];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      sram_enable[s] <= sram_run && (clear_active || beat_accept);
      sram_write[s]  <= sram_run && (clear_active || (beat_accept && slot_next == 2'(s)));
      sram_read[s]   <= sram_run && beat_accept && slot_next != 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      sram_address[s] <= clear_active ? clear_addr : meta_x;
    end
  end

  // MACROS
  logic [191:0] read_word [3];

  sram_256x48 u_slot0_group0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .read       (sram_read[0]),
    .address    (sram_address[0]),
    .write_data (beat_data[47:0]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[0][47:0])
  );

  sram_256x48 u_slot0_group1 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .read       (sram_read[0]),
    .address    (sram_address[0]),
    .write_data (beat_data[95:48]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[0][95:48])
  );

  sram_256x48 u_slot0_group2 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .read       (sram_read[0]),
    .address    (sram_address[0]),
    .write_data (beat_data[143:96]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[0][143:96])
  );

  sram_256x48 u_slot0_group3 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .read       (sram_read[0]),
    .address    (sram_address[0]),
    .write_data (beat_data[191:144]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[0][191:144])
  );

  sram_256x48 u_slot1_group0 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .read       (sram_read[1]),
    .address    (sram_address[1]),
    .write_data (beat_data[47:0]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[1][47:0])
  );

  sram_256x48 u_slot1_group1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .read       (sram_read[1]),
    .address    (sram_address[1]),
    .write_data (beat_data[95:48]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[1][95:48])
  );

  sram_256x48 u_slot1_group2 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .read       (sram_read[1]),
    .address    (sram_address[1]),
    .write_data (beat_data[143:96]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[1][143:96])
  );

  sram_256x48 u_slot1_group3 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .read       (sram_read[1]),
    .address    (sram_address[1]),
    .write_data (beat_data[191:144]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[1][191:144])
  );

  sram_256x48 u_slot2_group0 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .read       (sram_read[2]),
    .address    (sram_address[2]),
    .write_data (beat_data[47:0]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[2][47:0])
  );

  sram_256x48 u_slot2_group1 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .read       (sram_read[2]),
    .address    (sram_address[2]),
    .write_data (beat_data[95:48]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[2][95:48])
  );

  sram_256x48 u_slot2_group2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .read       (sram_read[2]),
    .address    (sram_address[2]),
    .write_data (beat_data[143:96]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[2][143:96])
  );

  sram_256x48 u_slot2_group3 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .read       (sram_read[2]),
    .address    (sram_address[2]),
    .write_data (beat_data[191:144]),
    .write_mask ({48{1'b1}}),
    .read_data  (read_word[2][191:144])
  );

  // CAPTURE REGISTERS
  logic [2:0]   capture_enable;
  logic [191:0] captured [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 3'd0;
      window_valid   <= 1'b0;
    end else begin
      capture_enable <= sram_read;
      window_valid   <= pipe_phase == EdgePhase;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_capture
    logic         capture_clk;
    logic [191:0] word;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= read_word[s];
    end

    assign captured[s] = word;
  end

  // COLUMN X
  // Lines above line 0 of the frame take line 0, chosen from y alone.
  logic [3:0]   pick_above;       // captured[0..2] or beat_data, one-hot
  logic [3:0]   pick_two_above;
  logic [191:0] column_x [3];

  always_comb begin
    case (slot)
      2'd0:    pick_above = 4'b0100;
      2'd1:    pick_above = 4'b0001;
      default: pick_above = 4'b0010;
    endcase

    case (slot)
      2'd0:    pick_two_above = 4'b0010;
      2'd1:    pick_two_above = 4'b0100;
      default: pick_two_above = 4'b0001;
    endcase

    if (meta_y == 16'd0) begin
      pick_above     = 4'b1000;
      pick_two_above = 4'b1000;
    end else if (meta_y == 16'd1) begin
      pick_two_above = pick_above;
    end
  end

  assign column_x[0] = beat_data;
  assign column_x[1] = ({192{pick_above[0]}} & captured[0]) |
                       ({192{pick_above[1]}} & captured[1]) |
                       ({192{pick_above[2]}} & captured[2]) |
                       ({192{pick_above[3]}} & beat_data);
  assign column_x[2] = ({192{pick_two_above[0]}} & captured[0]) |
                       ({192{pick_two_above[1]}} & captured[1]) |
                       ({192{pick_two_above[2]}} & captured[2]) |
                       ({192{pick_two_above[3]}} & beat_data);

  // COLUMN X - 1
  logic         save_clk;
  logic [191:0] column_left [3];

  clock_gate u_save_gate (
    .clk         (clk),
    .enable      (pipe_phase == SavePhase || (pipe_phase == EdgePhase && meta_x == 8'd0)),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    for (int l = 0; l < 3; l++) begin
      column_left[l] <= column_x[l];
    end
  end

  // WINDOW
  for (genvar c = 0; c < 16; c++) begin : g_channel
    for (genvar l = 0; l < 3; l++) begin : g_line
      assign window[((c * 3 + l) * 2) * 12 +: 12]     = column_left[l][c * 12 +: 12];
      assign window[((c * 3 + l) * 2 + 1) * 12 +: 12] = column_x[l][c * 12 +: 12];
    end
  end

endmodule
