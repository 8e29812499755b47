// Dispatcher, solver lanes and Gram fetch.
module solver_core #(
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sram_run,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [191:0]         push_b,
  input  logic [7:0]           meta_x,
  input  logic [15:0]          meta_y,
  input  logic [7:0]           meta_label,
  input  logic [2:0]           meta_panel,
  input  logic                 meta_frame,
  input  logic                 meta_parity,
  input  logic [1:0]           meta_record,
  input  logic                 meta_excluded,

  input  logic [15:0]          cfg_threshold,
  input  logic [5:0]           cfg_cap,

  input  logic                 gram_req,
  input  logic                 gram_we,
  input  logic [8:0]           gram_addr,
  input  logic [31:0]          gram_wdata,
  output logic                 gram_done,
  output logic [31:0]          gram_rdata,

  input  logic [LANES-1:0]     result_free,
  input  logic                 fifo_room,
  input  logic [1:0]           last_scanned,

  output logic [3:0]           step_count,
  output logic [3:0]           waiting,
  output logic [LANES-1:0]     retire,
  output logic [LANES*128-1:0] retire_abund,
  output logic [LANES*8-1:0]   retire_x,
  output logic [LANES*16-1:0]  retire_y,
  output logic [LANES*8-1:0]   retire_label,
  output logic [LANES-1:0]     retire_frame,
  output logic [LANES*2-1:0]   retire_record,
  output logic [LANES-1:0]     retire_excluded,
  output logic [LANES*3-1:0]   retire_flags,

  output logic                 drop_event,
  output logic                 drop_label_nonzero,
  output logic [1:0]           drop_record
);

  // DISPATCHER
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_take;
  logic [LANES-1:0]       stage_full;
  logic [LANES*192-1:0]   stage_b;
  logic [LANES*8-1:0]     stage_x;
  logic [LANES*16-1:0]    stage_y;
  logic [LANES*8-1:0]     stage_label;
  logic [LANES-1:0]       stage_frame;
  logic [LANES*2-1:0]     stage_record;
  logic [LANES-1:0]       stage_excluded;
  logic [2:0]             fetch_panel;
  logic                   lanes_idle;

  dispatcher #(.LANES(LANES)) u_dispatcher (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .push               (push),
    .push_b             (push_b),
    .meta_x             (meta_x),
    .meta_y             (meta_y),
    .meta_label         (meta_label),
    .meta_panel         (meta_panel),
    .meta_frame         (meta_frame),
    .meta_parity        (meta_parity),
    .meta_record        (meta_record),
    .meta_excluded      (meta_excluded),
    .last_scanned       (last_scanned),
    .lane_busy          (lane_busy),
    .lane_take          (lane_take),
    .result_free        (result_free),
    .step_count         (step_count),
    .waiting            (waiting),
    .stage_full         (stage_full),
    .stage_b            (stage_b),
    .stage_x            (stage_x),
    .stage_y            (stage_y),
    .stage_label        (stage_label),
    .stage_frame        (stage_frame),
    .stage_record       (stage_record),
    .stage_excluded     (stage_excluded),
    .fetch_panel        (fetch_panel),
    .lanes_idle         (lanes_idle),
    .drop_event         (drop_event),
    .drop_label_nonzero (drop_label_nonzero),
    .drop_record        (drop_record)
  );

  // GRAM FETCH
  logic [LANES*192-1:0] gram_digits;

  gram_fetch #(.LANES(LANES)) u_gram_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .sram_run      (sram_run),
    .scan_en       (scan_en),
    .step_count    (step_count),
    .fetch_panel   (fetch_panel),
    .lanes_idle    (lanes_idle),
    .lane_occupied (lane_busy | stage_full),
    .lane_busy     (lane_busy),
    .gram_req      (gram_req),
    .gram_we       (gram_we),
    .gram_addr     (gram_addr),
    .gram_wdata    (gram_wdata),
    .gram_done     (gram_done),
    .gram_rdata    (gram_rdata),
    .gram_digits   (gram_digits)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    solver_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .step_count    (step_count),
      .waiting       (waiting),
      .cfg_threshold (cfg_threshold),
      .cfg_cap       (cfg_cap),
      .gram_digits   (gram_digits[192*l +: 192]),
      .stage_full    (stage_full[l]),
      .stage_b       (stage_b[192*l +: 192]),
      .stage_x       (stage_x[8*l +: 8]),
      .stage_y       (stage_y[16*l +: 16]),
      .stage_label   (stage_label[8*l +: 8]),
      .stage_frame   (stage_frame[l]),
      .stage_record  (stage_record[2*l +: 2]),
      .stage_excluded (stage_excluded[l]),
      .result_free   (result_free[l]),
      .fifo_room     (fifo_room),
      .busy          (lane_busy[l]),
      .take          (lane_take[l]),
      .retire        (retire[l]),
      .retire_abund  (retire_abund[128*l +: 128]),
      .retire_x      (retire_x[8*l +: 8]),
      .retire_y      (retire_y[16*l +: 16]),
      .retire_label  (retire_label[8*l +: 8]),
      .retire_frame  (retire_frame[l]),
      .retire_record (retire_record[2*l +: 2]),
      .retire_excluded (retire_excluded[l]),
      .retire_flags  (retire_flags[3*l +: 3])
    );
  end

endmodule
