// Pixel queue, staging registers and release rules in front of the solver lanes.
module dispatcher #(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [191:0]          push_b,
  input  logic [7:0]            meta_x,
  input  logic [15:0]           meta_y,
  input  logic [7:0]            meta_label,
  input  logic [2:0]            meta_panel,
  input  logic                  meta_frame,
  input  logic                  meta_parity,
  input  logic [1:0]            meta_record,
  input  logic                  meta_excluded,
  input  logic [1:0]            last_scanned,

  input  logic [LANES-1:0]      lane_busy,
  input  logic [LANES-1:0]      lane_take,
  input  logic [LANES-1:0]      result_free,

  output logic [3:0]            step_count,
  output logic [3:0]            waiting,
  output logic [LANES-1:0]      stage_full,
  output logic [LANES*192-1:0]  stage_b,
  output logic [LANES*8-1:0]    stage_x,
  output logic [LANES*16-1:0]   stage_y,
  output logic [LANES*8-1:0]    stage_label,
  output logic [LANES-1:0]      stage_frame,
  output logic [LANES*2-1:0]    stage_record,
  output logic [LANES-1:0]      stage_excluded,
  output logic [2:0]            fetch_panel,
  output logic                  lanes_idle,

  output logic                  drop_event,
  output logic                  drop_label_nonzero,
  output logic [1:0]            drop_record
);

  localparam int DEPTH = 6;

  typedef struct packed {
    logic [2:0]   panel;
    logic [1:0]   record;
    logic         excluded;
    logic         frame;
    logic [7:0]   label;
    logic [15:0]  y;
    logic [7:0]   x;
    logic [191:0] b;
  } pixel_entry;

  // STEP COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 4'd1;
    end
  end

  // QUEUE
  pixel_entry queue [DEPTH];
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [2:0] queue_count;
  logic       queue_full;
  logic       push_accept;
  logic       release_head;
  pixel_entry head;
  pixel_entry arriving;

  assign queue_full = queue_count == 3'(DEPTH);
  assign push_accept = push & ~queue_full;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_slot == 3'(i)) begin
        head = queue[i];
      end
    end
  end

  assign arriving.panel = meta_panel;
  assign arriving.record = meta_record;
  assign arriving.excluded = meta_excluded;
  assign arriving.frame = meta_frame;
  assign arriving.label = meta_label;
  assign arriving.y = meta_y;
  assign arriving.x = meta_x;
  assign arriving.b = push_b;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_accept & (write_slot == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    pixel_entry entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= arriving;
      end
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      queue_count <= '0;
    end else begin
      if (push_accept) begin
        write_slot <= (write_slot == 3'(DEPTH - 1)) ? 3'd0 : write_slot + 3'd1;
      end

      if (release_head) begin
        read_slot <= (read_slot == 3'(DEPTH - 1)) ? 3'd0 : read_slot + 3'd1;
      end

      queue_count <= queue_count + 3'(push_accept) - 3'(release_head);
    end
  end

  // DROPS
  assign drop_event = push & queue_full;
  assign drop_label_nonzero = |meta_label;
  assign drop_record = meta_record;

  // RELEASE RULE
  logic [2:0]       lane_panel;
  logic [1:0]       record_gap;
  logic             record_ready;
  logic             line_ready;
  logic [LANES-1:0] stage_open;
  logic [LANES-1:0] stage_fill;

  assign record_gap = head.record - last_scanned;
  assign record_ready = (record_gap == 2'd1) | (record_gap == 2'd2);

  // Two lanes stay on one line. A pixel that starts a line is marked as it is
  // pushed and waits until every lane, staging register and result register is
  // empty, so no result can leave after one of a later line or frame. A line
  // start among dropped pixels marks the next pushed pixel too, because a frame
  // dropped whole can leave the next one with the same line number and parity.
  logic line_hold;

  if (LANES > 1) begin : g_line_start
    logic [DEPTH-1:0] entry_start;
    logic [15:0]      pushed_y;
    logic             pushed_parity;
    logic             line_dropped;
    logic             arriving_start;
    logic             head_start;
    logic             pixels_held;

    assign arriving_start = (meta_y != pushed_y) | (meta_parity != pushed_parity) | line_dropped;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_start <= '0;
        pushed_y <= '0;
        pushed_parity <= 1'b0;
        line_dropped <= 1'b0;
      end else if (push_accept) begin
        entry_start[write_slot] <= arriving_start;
        pushed_y <= meta_y;
        pushed_parity <= meta_parity;
        line_dropped <= 1'b0;
      end else if (drop_event) begin
        line_dropped <= arriving_start;
      end
    end

    always_comb begin
      head_start = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_slot == 3'(i)) begin
          head_start = entry_start[i];
        end
      end
    end

    assign pixels_held = (|lane_busy) | (|stage_full) | ~(&result_free);
    assign line_hold = head_start & pixels_held;
  end else begin : g_line_single
    assign line_hold = 1'b0;
  end

  assign line_ready = (LANES == 1) | ~line_hold;
  assign stage_open = ~stage_full;
  assign release_head = (queue_count != 3'd0) & (|stage_open) & (head.panel == lane_panel) & record_ready & line_ready;

  if (LANES == 1) begin : g_fill_single
    // Lowest empty staging register
    always_comb begin
      stage_fill = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (stage_open[l]) begin
          stage_fill = '0;
          stage_fill[l] = release_head;
        end
      end
    end
  end else begin : g_fill_idle
    // The empty staging register of an idle lane first, so that a pixel does
    // not wait behind a slow one while another lane has nothing to do; else
    // the lowest empty staging register.
    logic [LANES-1:0] idle_open;
    logic [LANES-1:0] fill_from;

    assign idle_open = stage_open & ~lane_busy;
    assign fill_from = (|idle_open) ? idle_open : stage_open;

    always_comb begin
      stage_fill = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (fill_from[l]) begin
          stage_fill = '0;
          stage_fill[l] = release_head;
        end
      end
    end
  end

  // STAGING REGISTERS
  for (genvar l = 0; l < LANES; l++) begin : g_stage
    logic stage_clk;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_fill[l]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [191:0] held_b;
    logic [7:0]   held_x;
    logic [15:0]  held_y;
    logic [7:0]   held_label;
    logic         held_frame;
    logic [1:0]   held_record;
    logic         held_excluded;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_b <= '0;
        held_x <= '0;
        held_y <= '0;
        held_label <= '0;
        held_frame <= 1'b0;
        held_record <= '0;
        held_excluded <= 1'b0;
      end else begin
        held_b <= head.b;
        held_x <= head.x;
        held_y <= head.y;
        held_label <= head.label;
        held_frame <= head.frame;
        held_record <= head.record;
        held_excluded <= head.excluded;
      end
    end

    assign stage_b[192*l +: 192] = held_b;
    assign stage_x[8*l +: 8] = held_x;
    assign stage_y[16*l +: 16] = held_y;
    assign stage_label[8*l +: 8] = held_label;
    assign stage_frame[l] = held_frame;
    assign stage_record[2*l +: 2] = held_record;
    assign stage_excluded[l] = held_excluded;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_full[l] <= 1'b0;
      end else if (stage_fill[l]) begin
        stage_full[l] <= 1'b1;
      end else if (lane_take[l]) begin
        stage_full[l] <= 1'b0;
      end
    end
  end

  // OCCUPANCY
  always_comb begin
    waiting = 4'(queue_count);
    for (int l = 0; l < LANES; l++) begin
      waiting = waiting + 4'(stage_full[l]);
    end
  end

  // PANEL SET
  logic       switch_now;
  logic [2:0] panel_next;
  logic [2:0] panel_ahead;

  assign lanes_idle = ~(|lane_busy) & ~(|stage_full);
  assign switch_now = (step_count == 4'd13) & lanes_idle & (queue_count != 3'd0) & (head.panel != lane_panel);
  assign panel_next = switch_now ? head.panel : lane_panel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_panel <= '0;
    end else begin
      lane_panel <= panel_next;
    end
  end

  // Column 0 of a sweep is read in count 13, before the switch lands. In count
  // 12 the switch is already decided by the lanes, the staging registers and
  // the head of count 13, which is the pixel pushed now if the queue is empty.
  always_comb begin
    if (!lanes_idle) begin
      panel_ahead = lane_panel;
    end else if (queue_count != 3'd0) begin
      panel_ahead = head.panel;
    end else if (push) begin
      panel_ahead = meta_panel;
    end else begin
      panel_ahead = lane_panel;
    end
  end

  assign fetch_panel = (step_count == 4'd12) ? panel_ahead : panel_next;

endmodule
