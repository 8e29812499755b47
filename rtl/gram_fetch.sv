// Gram column stream for the solver lanes, and the Gram table port.
module gram_fetch #(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sram_run,
  input  logic               scan_en,

  input  logic [3:0]         step_count,
  input  logic [2:0]         fetch_panel,
  input  logic               lanes_idle,
  input  logic [LANES-1:0]   lane_occupied,
  input  logic [LANES-1:0]   lane_busy,

  input  logic               gram_req,
  input  logic               gram_we,
  input  logic [8:0]         gram_addr,
  input  logic [31:0]        gram_wdata,
  output logic               gram_done,
  output logic [31:0]        gram_rdata,

  output logic [LANES*192-1:0] gram_digits
);

  // TABLE PORT SEQUENCE
  // A table access replaces the fetch read of the next cycle. The reads issued
  // in counts 13 to 15 feed the first steps of the next sweep, which a pixel
  // staged in the meantime can still use, so no access starts in counts 12 to 14.
  logic table_issue;
  logic table_wait;
  logic table_start;
  logic table_window;

  assign table_window = (step_count < 4'd12) | (step_count == 4'd15);
  assign table_start = gram_req & ~table_issue & ~table_wait & ~gram_done & lanes_idle & table_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_issue <= 1'b0;
      table_wait <= 1'b0;
      gram_done <= 1'b0;
    end else begin
      table_issue <= table_start;
      table_wait <= table_issue;
      gram_done <= table_wait;
    end
  end

  // SRAM INPUTS
  // Column c, half 0 is read in count 2c - 3 and half 1 in count 2c - 2, so the
  // address loaded in count n names column n/2 + 2.
  logic [2:0]  fetch_column;
  logic [7:0]  sram_address;
  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [31:0] write_word;
  logic        write_upper;
  logic        write_lower;

  assign fetch_column = step_count[3:1] + 3'd2;

  always_ff @(posedge clk) begin
    sram_write <= sram_run & table_start & gram_we;
  end

  if (LANES == 1) begin : g_read_always
    always_ff @(posedge clk) begin
      sram_enable <= sram_run;
      sram_read <= sram_run & ~(table_start & gram_we);
    end
  end else begin : g_read_busy
    // With two lanes the columns 2 to 7 of a sweep are read only while a lane
    // holds a pixel, since a lane that takes one at count 15 is busy through
    // the next sweep. Columns 0 and 1, read in counts 13 to 0, are read always
    // for a pixel that may be taken at count 15. The SRAM keeps its last read
    // data while it is not enabled.
    logic fetch_needed;

    assign fetch_needed = (step_count >= 4'd12) | (|lane_busy);

    always_ff @(posedge clk) begin
      sram_enable <= sram_run & (table_start | fetch_needed);
      sram_read <= sram_run & ~(table_start & gram_we) & (table_start | fetch_needed);
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      sram_address <= gram_addr[8:1];
    end else begin
      sram_address <= {1'b0, fetch_panel, fetch_column, step_count[0]};
    end
  end

  // Write word and half select
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= gram_wdata;
    write_upper <= gram_addr[0];
    write_lower <= ~gram_addr[0];
  end

  // GRAM SRAM
  logic [63:0] sram_read_data;

  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data ({write_word, write_word}),
    .write_mask ({{32{write_upper}}, {32{write_lower}}}),
    .read_data  (sram_read_data)
  );

  logic [63:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= sram_read_data;
    end
  end

  assign gram_rdata = gram_addr[0] ? capture[63:32] : capture[31:0];

  // BOOTH ENCODING
  // The capture register holds half 0 of column n/2 + 1 in odd counts and half 1
  // of column n/2 in even counts. Each entry becomes eight radix-4 digits as
  // {negate, two, one}. The diagonal is never read: its row is forced to 1.0,
  // one digit of +2 in the top place.
  logic        upper_half;
  logic [2:0]  capture_column;
  logic [95:0] encoded;

  assign upper_half = ~step_count[0];
  assign capture_column = step_count[3:1] + {2'd0, step_count[0]};

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [15:0] g;
    logic        diagonal;

    assign g = capture[16*e +: 16];
    assign diagonal = capture_column == {upper_half, 2'(e)};

    for (genvar i = 0; i < 8; i++) begin : g_digit
      logic b2;
      logic b1;
      logic b0;

      assign b2 = g[2*i+1];
      assign b1 = g[2*i];
      if (i == 0) begin : g_first
        assign b0 = 1'b0;
      end else begin : g_next
        assign b0 = g[2*i-1];
      end

      if (i == 7) begin : g_top
        assign encoded[24*e + 3*i +: 3] = diagonal ? 3'b010 : {b2 & ~(b1 & b0), (b2 & ~b1 & ~b0) | (~b2 & b1 & b0), b1 ^ b0};
      end else begin : g_low
        assign encoded[24*e + 3*i +: 3] = diagonal ? 3'b000 : {b2 & ~(b1 & b0), (b2 & ~b1 & ~b0) | (~b2 & b1 & b0), b1 ^ b0};
      end
    end
  end

  // DIGIT REGISTERS
  // Each lane gets its own copy to keep the digit fanout inside one lane.
  // With two lanes a copy loads only while its lane or staging register holds
  // a pixel. Only a running lane reads its copy, and a staged pixel enables
  // it from count 15, whose lower digits its first step reads.
  logic [LANES-1:0] copy_on;
  logic             lower_clk;
  logic             upper_clk;

  assign copy_on = (LANES == 1) ? '1 : lane_occupied;

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (step_count[0] & copy_on[0]),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_half & copy_on[0]),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  logic [95:0] lower_digits [LANES];
  logic [95:0] upper_digits [LANES];

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_digits[0] <= '0;
    end else begin
      lower_digits[0] <= encoded;
    end
  end

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_digits[0] <= '0;
    end else begin
      upper_digits[0] <= encoded;
    end
  end

  for (genvar l = 1; l < LANES; l++) begin : g_copy
    logic copy_lower_clk;
    logic copy_upper_clk;

    clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (step_count[0] & copy_on[l]),
      .test_enable (scan_en),
      .gated_clk   (copy_lower_clk)
    );

    clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (upper_half & copy_on[l]),
      .test_enable (scan_en),
      .gated_clk   (copy_upper_clk)
    );

    always_ff @(posedge copy_lower_clk or negedge rst_n) begin
      if (!rst_n) begin
        lower_digits[l] <= '0;
      end else begin
        lower_digits[l] <= encoded;
      end
    end

    always_ff @(posedge copy_upper_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_digits[l] <= '0;
      end else begin
        upper_digits[l] <= encoded;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign gram_digits[192*l +: 192] = {upper_digits[l], lower_digits[l]};
  end

endmodule
