// Projection of the aligned pixel onto the eight reference spectra of its panel set.
module projection (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_run,
  input  logic         scan_en,
  input  logic [13:0]  sample,
  input  logic [3:0]   sample_channel,
  input  logic         sample_valid,
  input  logic [2:0]   meta_panel,
  input  logic [5:0]   pipe_phase,
  input  logic         spectra_req,
  input  logic         spectra_we,
  input  logic [8:0]   spectra_addr,
  input  logic [31:0]  spectra_wdata,
  output logic         spectra_done,
  output logic [31:0]  spectra_rdata,
  output logic         push,
  output logic [191:0] push_b
);

  // SCHEDULE
  // Channel c arrives from registration at phase 7 + c and is taken from the
  // buffer at phase 8 + 2c. Words 2c and 2c + 1 are addressed at phases 6 + 2c
  // and 7 + 2c, so their products are formed at phases 9 + 2c and 10 + 2c.
  logic       reading;
  logic       selecting;
  logic       multiplying;
  logic [4:0] read_word;
  logic [3:0] select_word;
  logic [4:0] multiply_word;

  assign read_word     = 5'(pipe_phase - 6'd6);
  assign select_word   = 4'(pipe_phase - 6'd8);
  assign multiply_word = 5'(pipe_phase - 6'd9);
  assign reading       = pipe_phase >= 6'd6 && pipe_phase <= 6'd37;
  assign selecting     = pipe_phase >= 6'd8 && pipe_phase <= 6'd38 && !select_word[0];
  assign multiplying   = pipe_phase >= 6'd9 && pipe_phase <= 6'd40;

  // SAMPLE BUFFER
  // Eight entries suffice. Channel c + 8 lands in the entry of channel c at
  // the edge that ends phase 15 + c, when channel c has just been taken.
  logic [13:0] sample_buffer [8];
  logic        unused_channel_bit;

  assign unused_channel_bit = sample_channel[3];

  for (genvar i = 0; i < 8; i++) begin : g_buffer
    logic        buffer_clk;
    logic [13:0] entry;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (sample_valid && sample_channel[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      entry <= sample;
    end

    assign sample_buffer[i] = entry;
  end

  logic        select_clk;
  logic [13:0] multiplicand;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (selecting),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    multiplicand <= sample_buffer[select_word[3:1]];
  end

  // TABLE PORT
  // A request is granted only in a cycle that projection leaves free, and
  // done follows three cycles later for reads and writes alike.
  logic       grant;
  logic [1:0] table_stage;

  assign grant = spectra_req && !reading && table_stage == 2'd0 && !spectra_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_stage  <= 2'd0;
      spectra_done <= 1'b0;
    end else begin
      table_stage  <= {table_stage[0], grant};
      spectra_done <= table_stage[1];
    end
  end

  // SRAM INPUTS
  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic        access_clk;
  logic [7:0]  sram_address;
  logic [31:0] sram_data;
  logic        sram_high;    // write bits 63:32

  always_ff @(posedge clk) begin
    sram_enable <= sram_run && (reading || grant);
    sram_write  <= sram_run && grant && spectra_we;
    sram_read   <= sram_run && (reading || (grant && !spectra_we));
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (reading || grant),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    sram_address <= reading ? {meta_panel, read_word} : spectra_addr[8:1];
    sram_data    <= spectra_wdata;
    sram_high    <= spectra_addr[0];
  end

  // SPECTRA SRAM
  logic [63:0] spectra_word;

  sram_256x64 u_spectra (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data ({sram_data, sram_data}),
    .write_mask ({{32{sram_high}}, {32{!sram_high}}}),
    .read_data  (spectra_word)
  );

  // CAPTURE
  logic        capture_enable;
  logic        capture_clk;
  logic [63:0] coefficients;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= sram_read;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    coefficients <= spectra_word;
  end

  assign spectra_rdata = spectra_addr[0] ? coefficients[63:32] : coefficients[31:0];

  // PRODUCTS
  logic signed [29:0] product_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product_next[i] = signed'({1'b0, multiplicand}) * signed'(coefficients[i * 16 +: 16]);
    end
  end

  logic               product_clk;
  logic               product_valid;
  logic               product_half;
  logic               product_first;
  logic signed [29:0] product [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiplying;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiplying),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_half  <= multiply_word[0];
    product_first <= multiply_word[4:1] == 4'd0;
    for (int i = 0; i < 4; i++) begin
      product[i] <= product_next[i];
    end
  end

  // ACCUMULATORS
  // Components 0 to 3 and 4 to 7 share four adders on alternate cycles.
  logic signed [33:0] accumulator [8];
  logic signed [33:0] addend [4];
  logic signed [33:0] total [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (product_first) begin
        addend[i] = '0;
      end else if (product_half) begin
        addend[i] = accumulator[4 + i];
      end else begin
        addend[i] = accumulator[i];
      end
      total[i] = addend[i] + 34'(product[i]);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic               half_clk;
    logic signed [33:0] sums [4];

    clock_gate u_half_gate (
      .clk         (clk),
      .enable      (product_valid && product_half == 1'(h)),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int i = 0; i < 4; i++) begin
        sums[i] <= total[i];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_component
      assign accumulator[4 * h + i] = sums[i];
    end
  end

  // PUSH
  // The last sums settle at phase 42. The push is held back to phase 46,
  // which is cycle e + 48.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= pipe_phase == 6'd45;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_result
    assign push_b[k * 24 +: 24] = 24'(accumulator[k] >>> 15);
  end

endmodule
