// Per-label object sums in the object SRAM, with close scans, flush and reports.
module object_unit #(
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sram_run,
  input  logic                 scan_en,

  input  logic                 beat_accept,
  input  logic                 beat_new_line,
  input  logic                 beat_new_frame,
  input  logic [1:0]           meta_record,
  input  logic                 meta_excluded,
  input  logic [7:0]           meta_label,
  input  logic                 clear_active,
  input  logic [7:0]           clear_addr,
  output logic [1:0]           record_current,
  output logic [1:0]           record_new_line,
  output logic                 records_full,
  output logic [1:0]           last_scanned,

  input  logic [LANES-1:0]     retire,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*128-1:0] retire_abund,     // only x_7 of each lane is summed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*8-1:0]   retire_label,
  input  logic [LANES-1:0]     retire_frame,
  input  logic [LANES*2-1:0]   retire_record,
  input  logic [LANES-1:0]     retire_excluded,
  input  logic                 drop_event,
  input  logic                 drop_label_nonzero,
  input  logic [1:0]           drop_record,
  output logic                 fifo_room,

  input  logic                 flush_request,
  output logic                 flush_busy,

  output logic                 report_valid,
  output logic [7:0]           report_label,
  output logic [47:0]          report_data,
  output logic [3:0]           report_flags,
  input  logic                 report_taken,
  input  logic                 output_has_report
);

  localparam logic [1:0] PHASE_READ = 2'd0;
  localparam logic [1:0] PHASE_CAPTURE = 2'd1;
  localparam logic [1:0] PHASE_COMPUTE = 2'd2;
  localparam logic [1:0] PHASE_WRITE = 2'd3;

  localparam logic [25:0] SUM_MAX = '1;
  localparam logic [15:0] COUNT_MAX = '1;

  // LINE RECORDS
  logic       scan_complete;
  logic       start_flush;
  logic       flush_complete;
  logic       pending;
  logic       pending_idle;
  logic       pending_ends_frame;
  logic       all_idle;
  logic [3:0] drop_flag;
  logic [1:0] scan_record;

  line_records #(.LANES(LANES)) u_records (
    .clk                (clk),
    .rst_n              (rst_n),
    .beat_accept        (beat_accept),
    .beat_new_line      (beat_new_line),
    .beat_new_frame     (beat_new_frame),
    .meta_record        (meta_record),
    .meta_excluded      (meta_excluded),
    .meta_labelled      (meta_label != 8'd0),
    .retire             (retire),
    .retire_record      (retire_record),
    .drop_event         (drop_event),
    .drop_labelled      (drop_event & drop_label_nonzero),
    .drop_record        (drop_record),
    .scan_complete      (scan_complete),
    .flush_start        (start_flush),
    .flush_complete     (flush_complete),
    .record_current     (record_current),
    .record_new_line    (record_new_line),
    .records_full       (records_full),
    .last_scanned       (last_scanned),
    .pending            (pending),
    .pending_idle       (pending_idle),
    .pending_ends_frame (pending_ends_frame),
    .all_idle           (all_idle),
    .drop_flag          (drop_flag)
  );

  assign scan_record = last_scanned + 2'd1;

  // UPDATE FIFO
  logic [LANES-1:0]    push;
  logic [LANES*27-1:0] push_data;
  logic                start_update;
  logic                head_valid;
  logic [26:0]         head_data;
  logic [7:0]          head_label;
  logic [15:0]         head_abund;
  logic                head_frame;
  logic [1:0]          head_record;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      push[l] = retire[l] & (retire_label[8*l +: 8] != 8'd0) & ~retire_excluded[l];
      push_data[27*l +: 27] = {retire_record[2*l +: 2], retire_frame[l], retire_abund[128*l + 112 +: 16], retire_label[8*l +: 8]};
    end
  end

  object_fifo #(.LANES(LANES), .WIDTH(27)) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .pop        (start_update),
    .head_valid (head_valid),
    .head_data  (head_data),
    .room       (fifo_room)
  );

  assign head_label = head_data[7:0];
  assign head_abund = head_data[23:8];
  assign head_frame = head_data[24];
  assign head_record = head_data[26:25];

  // OPERATION SEQUENCE
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [7:0]  mem_address;       // also the label of the running operation
  logic [46:0] mem_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] mem_read_data;     // bit 47 is always written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  logic        op_busy;
  logic [1:0]  op_phase;
  logic        op_update;         // else a scan or flush step
  logic        op_flush;
  logic [15:0] op_abund;
  logic        op_frame;
  logic [1:0]  op_record;
  logic        report_needed;
  logic        report_needed_q;
  logic        write_needed;
  logic        op_done;
  logic        engine_free;
  logic        start_op;
  logic        start_scan;
  logic        start_close;
  logic        scan_step_ready;
  logic        close_ready;
  logic        flush_ready;
  logic        last_step_done;
  logic        report_load;

  logic        scan_active;
  logic        scan_flush;
  logic [7:0]  scan_label;        // next label to visit, 0 once all are issued
  logic [7:0]  issue_label;
  logic        flush_pending;
  logic        flush_draining;

  // A report waits for an empty report register, not for one that empties in
  // the same cycle, which keeps res_ready out of the sequencer.
  assign op_done = op_busy & (op_phase == PHASE_WRITE) & (~report_needed_q | ~report_valid);
  assign engine_free = ~op_busy | op_done;

  assign scan_step_ready = scan_active & (scan_label != 8'd0);
  assign close_ready = ~scan_active & pending & pending_idle;
  assign flush_ready = ~scan_active & flush_pending & all_idle;

  // Updates first, then the running scan, then a new close scan, then a flush.
  assign start_update = engine_free & ~clear_active & head_valid;
  assign start_scan = engine_free & ~clear_active & ~head_valid & (scan_step_ready | close_ready | flush_ready);
  assign start_close = start_scan & ~scan_active & close_ready;
  assign start_flush = start_scan & ~scan_active & ~close_ready;
  assign start_op = start_update | start_scan;

  assign issue_label = scan_active ? scan_label : 8'd1;
  assign report_load = op_done & report_needed_q;
  assign last_step_done = op_done & ~op_update & (mem_address == 8'd255);
  assign scan_complete = last_step_done & ~op_flush;
  assign flush_complete = last_step_done & op_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_busy <= 1'b0;
      op_phase <= PHASE_READ;
      report_needed_q <= 1'b0;
    end else begin
      if (start_op) begin
        op_busy <= 1'b1;
        op_phase <= PHASE_READ;
      end else if (op_done) begin
        op_busy <= 1'b0;
      end else if (op_busy && op_phase != PHASE_WRITE) begin
        op_phase <= op_phase + 2'd1;
      end
      if (op_busy && op_phase == PHASE_COMPUTE) begin
        report_needed_q <= report_needed;
      end
    end
  end

  // SCAN AND FLUSH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_flush <= 1'b0;
      scan_label <= 8'd0;
      flush_pending <= 1'b0;
      flush_draining <= 1'b0;
    end else begin
      if (start_scan) begin
        scan_active <= 1'b1;
        scan_label <= issue_label + 8'd1;
      end else if (last_step_done) begin
        scan_active <= 1'b0;
      end
      if (start_close) begin
        scan_flush <= 1'b0;
      end else if (start_flush) begin
        scan_flush <= 1'b1;
      end

      if (start_flush) begin
        flush_pending <= 1'b0;
      end else if (flush_request) begin
        flush_pending <= 1'b1;
      end

      if (flush_complete) begin
        flush_draining <= 1'b1;
      end else if (!report_valid && !output_has_report) begin
        flush_draining <= 1'b0;
      end
    end
  end

  assign flush_busy = flush_pending | (scan_active & scan_flush) | (flush_draining & (report_valid | output_has_report));

  // OBJECT SRAM
  logic        op_clk;
  logic        capture_clk;
  logic        write_data_clk;
  logic [46:0] capture;
  logic [46:0] entry_next;

  // Enables clear synchronously from sram_run and have no asynchronous reset,
  // so a core reset never moves them inside the macro's setup window.
  always_ff @(posedge clk) begin
    mem_enable <= sram_run & (clear_active | start_op | (op_busy & (op_phase == PHASE_COMPUTE) & write_needed));
    mem_write <= sram_run & (clear_active | (op_busy & (op_phase == PHASE_COMPUTE)));
    mem_read <= sram_run & start_op;
  end

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (start_op | clear_active),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    if (clear_active) begin
      mem_address <= clear_addr;
    end else if (start_update) begin
      mem_address <= head_label;
    end else begin
      mem_address <= issue_label;
    end
    op_abund <= head_abund;
    op_frame <= head_frame;
    op_record <= head_record;
  end

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_update <= 1'b0;
      op_flush <= 1'b0;
    end else begin
      op_update <= start_update;
      op_flush <= start_scan & (scan_active ? scan_flush : ~close_ready);
    end
  end

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (clear_active | (op_busy & (op_phase == PHASE_COMPUTE))),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (clear_active) begin
      mem_write_data <= '0;
    end else begin
      mem_write_data <= entry_next;
    end
  end

  sram_256x48 u_objects (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .read       (mem_read),
    .address    (mem_address),
    .write_data ({1'b0, mem_write_data}),
    .write_mask ('1),
    .read_data  (mem_read_data)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (op_busy & (op_phase == PHASE_CAPTURE)),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= mem_read_data[46:0];
  end

  // ENTRY UPDATE
  logic [25:0] entry_sum;
  logic [15:0] entry_count;
  logic        entry_valid;
  logic        entry_saturated;
  logic        entry_frame;
  logic [1:0]  entry_tag;
  logic [26:0] sum_total;
  logic [16:0] count_total;
  logic        entry_current;
  logic        entry_closes;

  assign entry_sum = capture[25:0];
  assign entry_count = capture[41:26];
  assign entry_valid = capture[42];
  assign entry_saturated = capture[43];
  assign entry_frame = capture[44];
  assign entry_tag = capture[46:45];

  assign sum_total = {1'b0, entry_sum} + {11'd0, op_abund};
  assign count_total = {1'b0, entry_count} + 17'd1;

  assign entry_current = entry_valid & (entry_frame == op_frame) & ((entry_tag == op_record) | (entry_tag == op_record - 2'd1));
  assign entry_closes = entry_valid & (op_flush | ((entry_tag != scan_record + 2'd1) & ((entry_tag != scan_record) | pending_ends_frame)));

  always_comb begin
    if (!op_update) begin
      entry_next = '0;
      report_needed = entry_closes;
      write_needed = entry_closes;
    end else if (entry_current) begin
      entry_next[25:0] = sum_total[26] ? SUM_MAX : sum_total[25:0];
      entry_next[41:26] = count_total[16] ? COUNT_MAX : count_total[15:0];
      entry_next[42] = 1'b1;
      entry_next[43] = entry_saturated | sum_total[26] | count_total[16];
      entry_next[44] = op_frame;
      entry_next[46:45] = op_record;
      report_needed = 1'b0;
      write_needed = 1'b1;
    end else begin
      entry_next[25:0] = {10'd0, op_abund};
      entry_next[41:26] = 16'd1;
      entry_next[42] = 1'b1;
      entry_next[43] = 1'b0;
      entry_next[44] = op_frame;
      entry_next[46:45] = op_record;
      report_needed = entry_valid;
      write_needed = 1'b1;
    end
  end

  // REPORT REGISTER
  logic        report_clk;
  logic [25:0] report_sum;
  logic [15:0] report_count;

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_load),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_label <= mem_address;
    report_sum <= entry_sum;
    report_count <= entry_count;
    report_flags <= {op_update, op_flush, entry_saturated, drop_flag[entry_tag]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else if (report_load) begin
      report_valid <= 1'b1;
    end else if (report_taken) begin
      report_valid <= 1'b0;
    end
  end

  assign report_data = {report_count, 6'd0, report_sum};

endmodule
