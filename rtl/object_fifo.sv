// Two-entry queue of object updates from retiring lanes.
module object_fifo #(
  parameter int LANES = 1,
  parameter int WIDTH = 27
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       push,
  input  logic [LANES*WIDTH-1:0] push_data,
  input  logic                   pop,

  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic                   room            // at least LANES free entries
);

  localparam logic [1:0] ROOM_LIMIT = 2'(2 - LANES);

  logic [1:0]       count;
  logic [WIDTH-1:0] entry [2];

  logic [1:0]       count_next;
  logic [1:0]       load;
  logic [WIDTH-1:0] load_data [2];

  // COMPACTION
  // Kept entries move to the front, then pushes follow in lane order.
  always_comb begin
    count_next = count;
    load = 2'b00;
    load_data[0] = entry[1];
    load_data[1] = push_data[WIDTH-1:0];

    if (pop) begin
      count_next = count - 2'd1;
      load[0] = (count == 2'd2);
    end

    for (int l = 0; l < LANES; l++) begin
      if (push[l]) begin
        if (count_next == 2'd0) begin
          load[0] = 1'b1;
          load_data[0] = push_data[WIDTH*l +: WIDTH];
        end else begin
          load[1] = 1'b1;
          load_data[1] = push_data[WIDTH*l +: WIDTH];
        end
        count_next = count_next + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= load_data[i];
    end

    assign entry[i] = value;
  end

  assign head_valid = (count != 2'd0);
  assign head_data = entry[0];
  assign room = (count <= ROOM_LIMIT);

endmodule
