// Line records, pixels in flight per record, the records waiting for a close scan, and drop flags.
module line_records #(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               beat_accept,
  input  logic               beat_new_line,
  input  logic               beat_new_frame,
  input  logic [1:0]         meta_record,
  input  logic               meta_excluded,
  input  logic               meta_labelled,
  input  logic [LANES-1:0]   retire,
  input  logic [LANES*2-1:0] retire_record,
  input  logic               drop_event,
  input  logic               drop_labelled,
  input  logic [1:0]         drop_record,
  input  logic               scan_complete,      // close scan of the oldest pending record ends
  input  logic               flush_start,
  input  logic               flush_complete,

  output logic [1:0]         record_current,
  output logic [1:0]         record_new_line,
  output logic               records_full,       // two records pending
  output logic [1:0]         last_scanned,
  output logic               pending,
  output logic               pending_idle,       // oldest pending record has no pixel in flight
  output logic               pending_ends_frame,
  output logic               all_idle,
  output logic [3:0]         drop_flag           // per record, a labelled pixel of its frame was lost
);

  // STATE
  logic [1:0] pending_count;
  logic [1:0] ends_frame;
  logic [3:0] in_flight [4];
  logic       record_grown;     // the current record took a line start
  logic       gap_frame;        // the current frame started inside a grown record
  logic       gap_drop;         // a labelled pixel of that frame was lost
  logic [3:0] frame_records;    // records whose first line is in the current frame
  logic       flush_drop;       // a labelled pixel was lost since the flush started

  logic       advance;
  logic       excluded;
  logic       gap_start;
  logic       labelled;
  logic       flush_clear;
  logic [1:0] pending_count_next;
  logic [1:0] ends_frame_next;
  logic [3:0] in_flight_next [4];
  logic [1:0] scan_record;

  // RECORD ADVANCE
  // The beat's own record decides, not the pending count, because a scan can
  // finish between the edge that stamped the beat and the edge that counts it.
  assign advance = beat_accept & beat_new_line & (meta_record != record_current);
  assign excluded = beat_accept & meta_excluded;

  always_comb begin
    pending_count_next = pending_count;
    ends_frame_next = ends_frame;

    if (scan_complete) begin
      ends_frame_next[0] = ends_frame[1];
      pending_count_next = pending_count_next - 2'd1;
    end

    // A grown record is scanned as ending its frame, because the record after
    // it takes the other frame bit.
    if (advance) begin
      ends_frame_next[pending_count_next[0]] = beat_new_frame | record_grown;
      pending_count_next = pending_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_current <= 2'd0;
      record_grown <= 1'b0;
      pending_count <= 2'd0;
      ends_frame <= 2'b00;
      last_scanned <= 2'd3;
    end else begin
      if (advance) begin
        record_current <= meta_record;
        record_grown <= 1'b0;
      end else if (excluded) begin
        record_grown <= 1'b1;
      end
      pending_count <= pending_count_next;
      ends_frame <= ends_frame_next;
      if (scan_complete) begin
        last_scanned <= scan_record;
      end
    end
  end

  assign records_full = (pending_count == 2'd2);
  assign record_new_line = records_full ? record_current : record_current + 2'd1;

  // PIXELS IN FLIGHT
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      in_flight_next[r] = in_flight[r];
      if (beat_accept && meta_record == 2'(r)) begin
        in_flight_next[r] = in_flight_next[r] + 4'd1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (retire[l] && retire_record[2*l +: 2] == 2'(r)) begin
          in_flight_next[r] = in_flight_next[r] - 4'd1;
        end
      end
      if (drop_event && drop_record == 2'(r)) begin
        in_flight_next[r] = in_flight_next[r] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        in_flight[r] <= 4'd0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        in_flight[r] <= in_flight_next[r];
      end
    end
  end

  // DROP FLAGS
  // A labelled pixel is lost when it is dropped or accepted into a grown
  // record. Both happen before the next beat is accepted, so every loss
  // belongs to the current frame. An excluded pix_sof beat starts a frame
  // that has no record yet, and gap_drop holds its flag until one starts.
  assign gap_start = excluded & beat_new_frame;
  assign labelled = drop_labelled | (excluded & meta_labelled);
  assign flush_clear = flush_complete & ~flush_drop & ~labelled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_flag <= 4'b0000;
      frame_records <= 4'b0001;
      gap_frame <= 1'b0;
      gap_drop <= 1'b0;
      flush_drop <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_drop <= 1'b0;
      end else if (labelled) begin
        flush_drop <= 1'b1;
      end

      if (flush_clear) begin
        drop_flag <= 4'b0000;
      end else if (labelled) begin
        if (!gap_frame && !gap_start) begin
          drop_flag <= drop_flag | frame_records;
        end
      end else if (advance) begin
        if (beat_new_frame) begin
          drop_flag[meta_record] <= 1'b0;
        end else if (gap_frame) begin
          drop_flag[meta_record] <= gap_drop;
        end else begin
          drop_flag[meta_record] <= drop_flag[record_current];
        end
      end

      if (flush_clear) begin
        gap_drop <= 1'b0;
      end else if (gap_start) begin
        gap_drop <= labelled;
      end else if (labelled && gap_frame) begin
        gap_drop <= 1'b1;
      end else if (advance) begin
        gap_drop <= 1'b0;
      end

      if (advance) begin
        gap_frame <= 1'b0;
        if (beat_new_frame || gap_frame) begin
          frame_records <= 4'b0001 << meta_record;
        end else begin
          frame_records[meta_record] <= 1'b1;
        end
      end else if (gap_start) begin
        gap_frame <= 1'b1;
      end
    end
  end

  // OLDEST PENDING RECORD
  assign scan_record = last_scanned + 2'd1;
  assign pending = (pending_count != 2'd0);
  assign pending_idle = (in_flight[scan_record] == 4'd0);
  assign pending_ends_frame = ends_frame[0];
  assign all_idle = (in_flight[0] == 4'd0) & (in_flight[1] == 4'd0) & (in_flight[2] == 4'd0) & (in_flight[3] == 4'd0);

endmodule
