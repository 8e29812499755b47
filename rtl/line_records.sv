// Line records, pixels in flight per record, and the records waiting for a close scan.
module line_records #(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               beat_accept,
  input  logic               beat_new_line,
  input  logic               beat_new_frame,
  input  logic [1:0]         meta_record,
  input  logic [LANES-1:0]   retire,
  input  logic [LANES*2-1:0] retire_record,
  input  logic               drop_event,
  input  logic [1:0]         drop_record,
  input  logic               scan_complete,      // close scan of the oldest pending record ends

  output logic [1:0]         record_current,
  output logic [1:0]         record_new_line,
  output logic [1:0]         last_scanned,
  output logic               pending,
  output logic               pending_idle,       // oldest pending record has no pixel in flight
  output logic               pending_ends_frame,
  output logic               pending_parity,
  output logic               all_idle
);

  // STATE
  logic       frame_parity;
  logic [1:0] pending_count;
  logic [1:0] ends_frame;
  logic [1:0] parity;
  logic [3:0] in_flight [4];

  logic       advance;
  logic [1:0] pending_count_next;
  logic [1:0] ends_frame_next;
  logic [1:0] parity_next;
  logic [3:0] in_flight_next [4];
  logic [1:0] scan_record;

  // RECORD ADVANCE
  // The beat's own record decides, not the pending count, because a scan can
  // finish between the edge that stamped the beat and the edge that counts it.
  assign advance = beat_accept & beat_new_line & (meta_record != record_current);

  always_comb begin
    pending_count_next = pending_count;
    ends_frame_next = ends_frame;
    parity_next = parity;

    if (scan_complete) begin
      ends_frame_next[0] = ends_frame[1];
      parity_next[0] = parity[1];
      pending_count_next = pending_count_next - 2'd1;
    end

    if (advance) begin
      ends_frame_next[pending_count_next[0]] = beat_new_frame;
      parity_next[pending_count_next[0]] = frame_parity;
      pending_count_next = pending_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_current <= 2'd0;
      frame_parity <= 1'b0;
      pending_count <= 2'd0;
      ends_frame <= 2'b00;
      parity <= 2'b00;
      last_scanned <= 2'd3;
    end else begin
      if (advance) begin
        record_current <= meta_record;
      end
      if (beat_accept && beat_new_frame) begin
        frame_parity <= ~frame_parity;
      end
      pending_count <= pending_count_next;
      ends_frame <= ends_frame_next;
      parity <= parity_next;
      if (scan_complete) begin
        last_scanned <= scan_record;
      end
    end
  end

  assign record_new_line = (pending_count == 2'd2) ? record_current : record_current + 2'd1;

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

  // OLDEST PENDING RECORD
  assign scan_record = last_scanned + 2'd1;
  assign pending = (pending_count != 2'd0);
  assign pending_idle = (in_flight[scan_record] == 4'd0);
  assign pending_ends_frame = ends_frame[0];
  assign pending_parity = parity[0];
  assign all_idle = (in_flight[0] == 4'd0) & (in_flight[1] == 4'd0) & (in_flight[2] == 4'd0) & (in_flight[3] == 4'd0);

endmodule
