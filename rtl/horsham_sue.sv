// Spectral registration and unmixing engine, top level.
`ifndef HORSHAM_SUE_LANES
`define HORSHAM_SUE_LANES 1
`endif

module horsham_sue #(
  parameter int LANES = `HORSHAM_SUE_LANES   // a derivative's design file sets the define
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         raw_clk,
  input  logic         raw_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_sol,
  input  logic [7:0]   pix_label,
  input  logic [191:0] pix_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_kind,
  output logic [7:0]   res_x,
  output logic [15:0]  res_y,
  output logic [7:0]   res_label,
  output logic [127:0] res_abund,
  output logic [3:0]   res_flags,

  input  logic         raw_in_valid,
  input  logic [127:0] raw_in_data,
  output logic         raw_out_valid,
  output logic [127:0] raw_out_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic sram_run;
  logic raw_rst_sync_n;
  logic cfg_rst_sync_n;

  reset_sync_core u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sram_run   (sram_run),
    .core_rst_n (core_rst_n)
  );

  reset_sync u_raw_reset (
    .clk        (raw_clk),
    .rst_n      (raw_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (raw_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // REGISTER PORT
  logic        fwd_req;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;

  cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .rst_n      (cfg_rst_sync_n),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .fwd_req    (fwd_req),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  // CONFIGURATION AND STATUS
  logic [2:0]   cfg_panel;
  logic [15:0]  cfg_threshold;
  logic [5:0]   cfg_cap;
  logic [15:0]  cfg_offsets;
  logic [191:0] cfg_weights;
  logic         flush_request;
  logic         flush_busy;
  logic [3:0]   waiting;
  logic         drop_event;
  logic         framing_error;
  logic         port_ready;

  logic         spectra_req;
  logic         spectra_we;
  logic [8:0]   spectra_addr;
  logic [31:0]  spectra_wdata;
  logic         spectra_done;
  logic [31:0]  spectra_rdata;
  logic         gram_req;
  logic         gram_we;
  logic [8:0]   gram_addr;
  logic [31:0]  gram_wdata;
  logic         gram_done;
  logic [31:0]  gram_rdata;

  register_file #(.LANES(LANES)) u_register_file (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fwd_req         (fwd_req),
    .hold_we         (hold_we),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .core_rdata      (core_rdata),
    .cfg_panel       (cfg_panel),
    .cfg_threshold   (cfg_threshold),
    .cfg_cap         (cfg_cap),
    .cfg_offsets     (cfg_offsets),
    .cfg_weights     (cfg_weights),
    .flush_request   (flush_request),
    .flush_busy      (flush_busy),
    .waiting         (waiting),
    .drop_event      (drop_event),
    .framing_error   (framing_error),
    .port_ready      (port_ready),
    .spectra_req     (spectra_req),
    .spectra_we      (spectra_we),
    .spectra_addr    (spectra_addr),
    .spectra_wdata   (spectra_wdata),
    .spectra_done    (spectra_done),
    .spectra_rdata   (spectra_rdata),
    .gram_req        (gram_req),
    .gram_we         (gram_we),
    .gram_addr       (gram_addr),
    .gram_wdata      (gram_wdata),
    .gram_done       (gram_done),
    .gram_rdata      (gram_rdata)
  );

  // PIXEL INPUT
  logic         beat_accept;
  logic         beat_new_line;
  logic         beat_new_frame;
  logic [191:0] beat_data;
  logic [7:0]   meta_x;
  logic [15:0]  meta_y;
  logic [7:0]   meta_label;
  logic [2:0]   meta_panel;
  logic         meta_frame;
  logic         meta_parity;
  logic [1:0]   meta_record;
  logic         meta_excluded;
  logic [5:0]   pipe_phase;
  logic         clear_active;
  logic [7:0]   clear_addr;
  logic [1:0]   record_current;
  logic [1:0]   record_new_line;
  logic         records_full;

  pixel_input u_pixel_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_sol         (pix_sol),
    .pix_label       (pix_label),
    .pix_data        (pix_data),
    .cfg_panel       (cfg_panel),
    .record_current  (record_current),
    .record_new_line (record_new_line),
    .records_full    (records_full),
    .beat_accept     (beat_accept),
    .beat_new_line   (beat_new_line),
    .beat_new_frame  (beat_new_frame),
    .beat_data       (beat_data),
    .meta_x          (meta_x),
    .meta_y          (meta_y),
    .meta_label      (meta_label),
    .meta_panel      (meta_panel),
    .meta_frame      (meta_frame),
    .meta_parity     (meta_parity),
    .meta_record     (meta_record),
    .meta_excluded   (meta_excluded),
    .pipe_phase      (pipe_phase),
    .clear_active    (clear_active),
    .clear_addr      (clear_addr),
    .framing_error   (framing_error),
    .port_ready      (port_ready)
  );

  // LINE BUFFER, REGISTRATION, PROJECTION
  logic [1151:0] window;
  logic          window_valid;
  logic [13:0]   sample;
  logic [3:0]    sample_channel;
  logic          sample_valid;
  logic          push;
  logic [191:0]  push_b;

  line_buffer u_line_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sram_run       (sram_run),
    .scan_en        (scan_en),
    .beat_accept    (beat_accept),
    .beat_new_line  (beat_new_line),
    .beat_new_frame (beat_new_frame),
    .beat_data      (beat_data),
    .meta_x         (meta_x),
    .meta_y         (meta_y),
    .pipe_phase     (pipe_phase),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .window         (window),
    .window_valid   (window_valid)
  );

  registration u_registration (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .window         (window),
    .window_valid   (window_valid),
    .cfg_offsets    (cfg_offsets),
    .cfg_weights    (cfg_weights),
    .sample         (sample),
    .sample_channel (sample_channel),
    .sample_valid   (sample_valid)
  );

  projection u_projection (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sram_run       (sram_run),
    .scan_en        (scan_en),
    .sample         (sample),
    .sample_channel (sample_channel),
    .sample_valid   (sample_valid),
    .meta_panel     (meta_panel),
    .pipe_phase     (pipe_phase),
    .spectra_req    (spectra_req),
    .spectra_we     (spectra_we),
    .spectra_addr   (spectra_addr),
    .spectra_wdata  (spectra_wdata),
    .spectra_done   (spectra_done),
    .spectra_rdata  (spectra_rdata),
    .push           (push),
    .push_b         (push_b)
  );

  // DISPATCHER, LANES, GRAM FETCH
  logic [3:0]          step_count;
  logic [LANES-1:0]    retire;
  logic [LANES*128-1:0] retire_abund;
  logic [LANES*8-1:0]  retire_x;
  logic [LANES*16-1:0] retire_y;
  logic [LANES*8-1:0]  retire_label;
  logic [LANES-1:0]    retire_frame;
  logic [LANES*2-1:0]  retire_record;
  logic [LANES-1:0]    retire_excluded;
  logic [LANES*3-1:0]  retire_flags;
  logic                drop_label_nonzero;
  logic [1:0]          drop_record;
  logic [LANES-1:0]    result_free;
  logic                fifo_room;
  logic [1:0]          last_scanned;

  solver_core #(.LANES(LANES)) u_solver_core (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sram_run           (sram_run),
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
    .cfg_threshold      (cfg_threshold),
    .cfg_cap            (cfg_cap),
    .gram_req           (gram_req),
    .gram_we            (gram_we),
    .gram_addr          (gram_addr),
    .gram_wdata         (gram_wdata),
    .gram_done          (gram_done),
    .gram_rdata         (gram_rdata),
    .result_free        (result_free),
    .fifo_room          (fifo_room),
    .last_scanned       (last_scanned),
    .step_count         (step_count),
    .waiting            (waiting),
    .retire             (retire),
    .retire_abund       (retire_abund),
    .retire_x           (retire_x),
    .retire_y           (retire_y),
    .retire_label       (retire_label),
    .retire_frame       (retire_frame),
    .retire_record      (retire_record),
    .retire_excluded    (retire_excluded),
    .retire_flags       (retire_flags),
    .drop_event         (drop_event),
    .drop_label_nonzero (drop_label_nonzero),
    .drop_record        (drop_record)
  );

  // OBJECTS AND RESULTS
  logic         report_valid;
  logic [7:0]   report_label;
  logic [47:0]  report_data;
  logic [3:0]   report_flags;
  logic         report_taken;
  logic         output_has_report;

  object_unit #(.LANES(LANES)) u_object_unit (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sram_run           (sram_run),
    .scan_en            (scan_en),
    .beat_accept        (beat_accept),
    .beat_new_line      (beat_new_line),
    .beat_new_frame     (beat_new_frame),
    .meta_record        (meta_record),
    .meta_excluded      (meta_excluded),
    .meta_label         (meta_label),
    .clear_active       (clear_active),
    .clear_addr         (clear_addr),
    .record_current     (record_current),
    .record_new_line    (record_new_line),
    .records_full       (records_full),
    .last_scanned       (last_scanned),
    .retire             (retire),
    .retire_abund       (retire_abund),
    .retire_label       (retire_label),
    .retire_frame       (retire_frame),
    .retire_record      (retire_record),
    .retire_excluded    (retire_excluded),
    .drop_event         (drop_event),
    .drop_label_nonzero (drop_label_nonzero),
    .drop_record        (drop_record),
    .fifo_room          (fifo_room),
    .flush_request      (flush_request),
    .flush_busy         (flush_busy),
    .report_valid       (report_valid),
    .report_label       (report_label),
    .report_data        (report_data),
    .report_flags       (report_flags),
    .report_taken       (report_taken),
    .output_has_report  (output_has_report)
  );

  result_output #(.LANES(LANES)) u_result_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .retire        (retire),
    .retire_abund  (retire_abund),
    .retire_x      (retire_x),
    .retire_y      (retire_y),
    .retire_label  (retire_label),
    .retire_flags  (retire_flags),
    .drop_event    (drop_event),
    .result_free   (result_free),
    .report_valid  (report_valid),
    .report_label  (report_label),
    .report_data   (report_data),
    .report_flags  (report_flags),
    .report_taken  (report_taken),
    .output_has_report (output_has_report),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_kind      (res_kind),
    .res_x         (res_x),
    .res_y         (res_y),
    .res_label     (res_label),
    .res_abund     (res_abund),
    .res_flags     (res_flags)
  );

  // PASS-THROUGH
  logic         raw_mid_valid;
  logic [127:0] raw_mid_data;

  raw_stage u_raw_stage1 (
    .clk       (raw_clk),
    .rst_n     (raw_rst_sync_n),
    .in_valid  (raw_in_valid),
    .in_data   (raw_in_data),
    .out_valid (raw_mid_valid),
    .out_data  (raw_mid_data)
  );

  raw_stage u_raw_stage2 (
    .clk       (raw_clk),
    .rst_n     (raw_rst_sync_n),
    .in_valid  (raw_mid_valid),
    .in_data   (raw_mid_data),
    .out_valid (raw_out_valid),
    .out_data  (raw_out_data)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied here.
  assign scan_out = '0;

endmodule
