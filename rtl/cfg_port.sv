// Register-port side of the configuration crossing, on cfg_clk.
module cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        fwd_req,
  output logic        hold_we,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  // PORT REGISTERS
  logic        port_req;
  logic        port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_req   <= 1'b0;
      port_we    <= 1'b0;
      port_addr  <= '0;
      port_wdata <= '0;
    end else begin
      port_req   <= cfg_req;
      port_we    <= cfg_we;
      port_addr  <= cfg_addr;
      port_wdata <= cfg_wdata;
    end
  end

  // CORE STATE
  logic ack_seen;
  logic busy_seen;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Busy comes out of reset as 1, so after a port reset nothing is
  // forwarded until the core has finished an access it may still hold.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  // HANDSHAKE
  // cfg_ack falls only after cfg_req is seen low, which keeps the next
  // access back until then. A request held high across a port reset is
  // forwarded again once the core is idle.
  logic forward;
  logic finish;

  assign forward = port_req & ~fwd_req & ~cfg_ack & ~ack_seen & ~busy_seen;
  assign finish  = fwd_req & ack_seen;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (forward) begin
        fwd_req <= 1'b1;
      end else if (finish) begin
        fwd_req <= 1'b0;
      end

      if (finish) begin
        cfg_ack <= 1'b1;
      end else if (!port_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // HOLD REGISTERS
  // No reset, so that an access the core still holds keeps its address and
  // data through a port reset.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we    <= port_we;
    hold_addr  <= port_addr;
    hold_wdata <= port_wdata;
  end

  // READ DATA
  logic rdata_clk;

  // The gate stays open during reset, so that the reset value is loaded
  // even in a simulator that starts with the reset already low and sees no
  // falling edge.
  clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (finish | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule
