// Pixel port registers, beat acceptance, frame counting and the memory clear.
module pixel_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_sol,
  input  logic [7:0]   pix_label,
  input  logic [191:0] pix_data,
  input  logic [2:0]   cfg_panel,
  input  logic [1:0]   record_current,
  input  logic [1:0]   record_new_line,
  input  logic         records_full,
  output logic         beat_accept,
  output logic         beat_new_line,
  output logic         beat_new_frame,
  output logic [191:0] beat_data,
  output logic [7:0]   meta_x,
  output logic [15:0]  meta_y,
  output logic [7:0]   meta_label,
  output logic [2:0]   meta_panel,
  output logic         meta_frame,        // frame bit of the beat's record
  output logic         meta_parity,       // frame count parity
  output logic [1:0]   meta_record,
  output logic         meta_excluded,     // accepted into a grown record
  output logic [5:0]   pipe_phase,
  output logic         clear_active,
  output logic [7:0]   clear_addr,
  output logic         framing_error,
  output logic         port_ready
);

  // PORT REGISTERS
  logic         in_valid;
  logic         in_sof;
  logic         in_sol;
  logic [7:0]   in_label;
  logic [191:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
      in_sol   <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_sof   <= pix_sof;
      in_sol   <= pix_sol;
    end
  end

  always_ff @(posedge clk) begin
    in_label <= pix_label;
    in_data  <= pix_data;
  end

  // ACCEPTANCE
  logic opened;     // a frame start was accepted since reset
  logic new_line;
  logic spaced;
  logic line_full;
  logic eligible;
  logic accept;

  assign new_line  = in_sof | in_sol;
  assign spaced    = pipe_phase == 6'd63;
  assign line_full = !new_line && meta_x == 8'd255;
  assign eligible  = in_valid && port_ready && (opened || in_sof);
  assign accept    = eligible && spaced && !line_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened        <= 1'b0;
      beat_accept   <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      opened        <= opened || (accept && in_sof);
      beat_accept   <= accept;
      framing_error <= eligible && !accept;
    end
  end

  // PIPELINE PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_phase <= 6'd63;
    end else if (accept) begin
      pipe_phase <= 6'd0;
    end else if (pipe_phase != 6'd63) begin
      pipe_phase <= pipe_phase + 6'd1;
    end
  end

  // BEAT DATA
  // The register is loaded with zeros throughout the memory clear, because
  // the line buffers write their clear words straight from it.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept || clear_active),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= clear_active ? '0 : in_data;
  end

  // BEAT METADATA
  // A line start with two records pending grows the current record. That beat
  // and every later one of the record are left out of the objects, and the
  // record after a grown one takes the other frame bit.
  logic meta_clk;
  logic record_start;

  assign record_start = new_line && !records_full;

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_new_line  <= 1'b0;
      beat_new_frame <= 1'b0;
      meta_x         <= 8'd0;
      meta_y         <= 16'd0;
      meta_label     <= 8'd0;
      meta_panel     <= 3'd0;
      meta_frame     <= 1'b0;
      meta_parity    <= 1'b0;
      meta_record    <= 2'd0;
      meta_excluded  <= 1'b0;
    end else begin
      beat_new_line  <= new_line;
      beat_new_frame <= in_sof;
      meta_label     <= in_label;
      meta_frame     <= meta_frame ^ (record_start && (in_sof || meta_excluded));
      meta_parity    <= meta_parity ^ in_sof;
      meta_excluded  <= new_line ? records_full : meta_excluded;

      if (new_line) begin
        meta_x      <= 8'd0;
        meta_record <= record_new_line;
      end else begin
        meta_x      <= meta_x + 8'd1;
        meta_record <= record_current;
      end

      if (in_sof) begin
        meta_y     <= 16'd0;
        meta_panel <= cfg_panel;
      end else if (in_sol) begin
        meta_y     <= meta_y + 16'd1;
      end
    end
  end

  // MEMORY CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr   <= 8'd0;
      port_ready   <= 1'b0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 8'd1;

      if (clear_addr == 8'd255) begin
        clear_active <= 1'b0;
        port_ready   <= 1'b1;
      end
    end
  end

endmodule
