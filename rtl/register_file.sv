// Core side of the register port: configuration, status and table access.
module register_file #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fwd_req,
  input  logic         hold_we,
  input  logic [11:0]  hold_addr,
  input  logic [31:0]  hold_wdata,
  output logic         core_ack,
  output logic         core_busy,
  output logic [31:0]  core_rdata,

  output logic [2:0]   cfg_panel,
  output logic [15:0]  cfg_threshold,
  output logic [5:0]   cfg_cap,
  output logic [15:0]  cfg_offsets,
  output logic [191:0] cfg_weights,
  output logic         flush_request,
  input  logic         flush_busy,
  input  logic [3:0]   waiting,
  input  logic         drop_event,
  input  logic         framing_error,
  input  logic         port_ready,

  output logic         spectra_req,
  output logic         spectra_we,
  output logic [8:0]   spectra_addr,
  output logic [31:0]  spectra_wdata,
  input  logic         spectra_done,
  input  logic [31:0]  spectra_rdata,
  output logic         gram_req,
  output logic         gram_we,
  output logic [8:0]   gram_addr,
  output logic [31:0]  gram_wdata,
  input  logic         gram_done,
  input  logic [31:0]  gram_rdata
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_SOLVER  = 12'h002;
  localparam logic [11:0] ADDR_STATUS  = 12'h003;
  localparam logic [11:0] ADDR_DROPS   = 12'h004;
  localparam logic [11:0] ADDR_CLEAR   = 12'h005;
  localparam logic [11:0] ADDR_OFFSETS = 12'h006;
  localparam logic [7:0]  PAGE_WEIGHT  = 8'h01;    // 0x010 to 0x01F
  localparam logic [2:0]  PAGE_SPECTRA = 3'b010;   // 0x400 to 0x5FF
  localparam logic [2:0]  PAGE_GRAM    = 3'b011;   // 0x600 to 0x7FF

  localparam logic [31:0] BLOCK_ID        = {16'h5355, 8'(LANES), 8'h00};   // bits 15:8 carry LANES
  localparam logic [15:0] THRESHOLD_RESET = 16'h0010;
  localparam logic [5:0]  CAP_RESET       = 6'd8;

  // GATED RESET
  // Clock gates of registers with a reset stay open during reset, so that
  // the reset values are loaded even in a simulator that starts with the
  // reset already low and sees no falling edge.
  logic in_reset;

  assign in_reset = ~rst_n;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fwd_req),
    .q     (request_seen)
  );

  // DECODE
  logic select_spectra;
  logic select_gram;
  logic table_access;

  assign select_spectra = hold_addr[11:9] == PAGE_SPECTRA;
  assign select_gram    = hold_addr[11:9] == PAGE_GRAM;
  assign table_access   = select_spectra | select_gram;

  // ACCESS SEQUENCE
  // The hold registers are read only in the cycle after core_busy rises,
  // by which time they have been stable for at least two clk cycles.
  logic access_start;
  logic reply_pending;
  logic table_done;
  logic rdata_load;
  logic table_load;

  assign table_done = (spectra_req & spectra_done) | (gram_req & gram_done);
  assign rdata_load = (access_start & ~table_access) | table_done;
  assign table_load = access_start & table_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_start  <= 1'b0;
      reply_pending <= 1'b0;
      core_busy     <= 1'b0;
      core_ack      <= 1'b0;
      spectra_req   <= 1'b0;
      gram_req      <= 1'b0;
    end else begin
      access_start  <= request_seen & ~core_busy;
      reply_pending <= rdata_load;

      if (request_seen & ~core_busy) begin
        core_busy <= 1'b1;
      end else if (core_ack & ~request_seen) begin
        core_busy <= 1'b0;
      end

      if (reply_pending) begin
        core_ack <= 1'b1;
      end else if (core_ack & ~request_seen) begin
        core_ack <= 1'b0;
      end

      if (table_load & select_spectra) begin
        spectra_req <= 1'b1;
      end else if (spectra_done) begin
        spectra_req <= 1'b0;
      end

      if (table_load & select_gram) begin
        gram_req <= 1'b1;
      end else if (gram_done) begin
        gram_req <= 1'b0;
      end
    end
  end

  // TABLE REQUEST
  // The table request is copied into clk registers so that the held
  // cfg_clk data ends here and not at the far SRAM input registers.
  logic        table_clk;
  logic        table_we;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load | in_reset),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_we <= 1'b0;
    end else begin
      table_we <= hold_we;
    end
  end

  always_ff @(posedge table_clk) begin
    table_addr  <= hold_addr[8:0];
    table_wdata <= hold_wdata;
  end

  assign spectra_we    = table_we;
  assign spectra_addr  = table_addr;
  assign spectra_wdata = table_wdata;
  assign gram_we       = table_we;
  assign gram_addr     = table_addr;
  assign gram_wdata    = table_wdata;

  // WRITE STROBES
  logic        write_enable;
  logic        write_control;
  logic        write_solver;
  logic        write_offsets;
  logic        write_clear;
  logic [15:0] write_weight;
  logic        clear_drops;
  logic        clear_queue_max;
  logic        clear_framing;

  assign write_enable  = access_start & hold_we;
  assign write_control = write_enable & (hold_addr == ADDR_CONTROL);
  assign write_solver  = write_enable & (hold_addr == ADDR_SOLVER);
  assign write_offsets = write_enable & (hold_addr == ADDR_OFFSETS);
  assign write_clear   = write_enable & (hold_addr == ADDR_CLEAR);

  always_comb begin
    write_weight = '0;
    if (write_enable && hold_addr[11:4] == PAGE_WEIGHT) begin
      write_weight[hold_addr[3:0]] = 1'b1;
    end
  end

  // A clear that meets an event in the same cycle keeps the event.
  assign clear_drops     = write_clear & hold_wdata[0];
  assign clear_queue_max = write_clear & hold_wdata[1];
  assign clear_framing   = write_clear & hold_wdata[2];

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_panel     <= '0;
      flush_request <= 1'b0;
    end else begin
      if (write_control) begin
        cfg_panel <= hold_wdata[2:0];
      end
      flush_request <= write_control & hold_wdata[8];
    end
  end

  // SOLVER
  // Bits 26:24 are reserved for the retire shift and have no flops yet.
  // The register keeps its own clock gate so that the later flops can join
  // a clock leaf with few sinks.
  logic solver_clk;

  clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (write_solver | in_reset),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= THRESHOLD_RESET;
      cfg_cap       <= CAP_RESET;
    end else begin
      cfg_threshold <= hold_wdata[15:0];
      cfg_cap       <= hold_wdata[21:16];
    end
  end

  // OFFSETS
  logic offsets_clk;

  clock_gate u_offsets_gate (
    .clk         (clk),
    .enable      (write_offsets | in_reset),
    .test_enable (scan_en),
    .gated_clk   (offsets_clk)
  );

  always_ff @(posedge offsets_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_offsets <= '0;
    end else begin
      cfg_offsets <= hold_wdata[15:0];
    end
  end

  // WEIGHTS
  for (genvar c = 0; c < 16; c++) begin : g_weight
    logic       weight_clk;
    logic [5:0] weight_x;
    logic [5:0] weight_y;

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (write_weight[c] | in_reset),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_x <= '0;
        weight_y <= '0;
      end else begin
        weight_x <= hold_wdata[5:0];
        weight_y <= hold_wdata[13:8];
      end
    end

    assign cfg_weights[12*c +: 12] = {weight_y, weight_x};
  end

  // STATUS
  logic       framing;
  logic [3:0] queue_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing   <= 1'b0;
      queue_max <= '0;
    end else begin
      framing <= framing_error | (framing & ~clear_framing);

      if (clear_queue_max || waiting > queue_max) begin
        queue_max <= waiting;
      end
    end
  end

  // DROPS
  logic        drops_clk;
  logic [15:0] drops;

  clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (drop_event | clear_drops | in_reset),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (clear_drops) begin
      drops <= {15'd0, drop_event};
    end else if (drops != 16'hFFFF) begin
      drops <= drops + 16'd1;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (hold_addr)
      ADDR_ID:      read_value = BLOCK_ID;
      ADDR_CONTROL: read_value[2:0] = cfg_panel;
      ADDR_SOLVER:  read_value[21:0] = {cfg_cap, cfg_threshold};
      ADDR_STATUS:  read_value[7:0] = {queue_max, 1'b0, framing, flush_busy, port_ready};
      ADDR_DROPS:   read_value[15:0] = drops;
      ADDR_OFFSETS: read_value[15:0] = cfg_offsets;
      default: begin
        if (hold_addr[11:4] == PAGE_WEIGHT) begin
          read_value[5:0]  = cfg_weights[12*hold_addr[3:0] +: 6];
          read_value[13:8] = cfg_weights[12*hold_addr[3:0]+6 +: 6];
        end
      end
    endcase
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (table_done) begin
      core_rdata <= spectra_req ? spectra_rdata : gram_rdata;
    end else begin
      core_rdata <= read_value;
    end
  end

endmodule
