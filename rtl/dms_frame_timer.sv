// Frame timer

module dms_frame_timer #(
  parameter int LINE_WORDS = 512,
  localparam int WORD_BITS = $clog2(LINE_WORDS),
  localparam int SETTINGS_BITS = 2 * WORD_BITS + 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        apply_valid,
  // verilator lint_off UNUSEDSIGNAL
  // The register file accepts only widths that are a multiple of 8, so the three low width bits are not kept.
  input  logic [SETTINGS_BITS-1:0] apply_settings,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        clear_stream_error,
  input  logic        clear_bist_drop,
  input  logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_sel,
  output logic        bist_ready,
  output logic        pix_idle,
  output logic        swap_pending,
  output logic        configured,
  output logic        stream_error,
  output logic        bist_drop,
  output logic        active_bank,
  output logic        group_start,
  output logic [1:0]  group_index,
  output logic        line_last_group,
  output logic        frame_last_line,
  output logic [5:0]  map_row,
  output logic        fetch_start,
  output logic        fetch_bank,
  output logic        fetch_load,
  output logic        fetch_load_bank,
  output logic        first_group,
  output logic        beat_accept,
  output logic        group_end,
  output logic [1:0]  beat_quarter,
  output logic        beat_binned,
  output logic        read_request,
  output logic [WORD_BITS-1:0] read_word,
  output logic [2:0]  read_row,
  output logic        beat_valid,
  output logic        beat_real,
  output logic        beat_pad,
  output logic        beat_odd,
  output logic [WORD_BITS-1:0] beat_word,
  output logic [2:0]  beat_row,
  output logic [8:0]  beat_outside,
  output logic [23:0] beat_pixels,
  output logic        column_valid,
  output logic        column_out_valid,
  output logic        column_tuser,
  output logic        column_tlast,
  output logic        column_binned
);

  typedef enum logic [1:0] {
    IDLE,
    LINE,
    PAD,
    FLUSH
  } phase_t;

  // Count beats of a line and rows up to the last flush line
  localparam int BEAT_BITS = WORD_BITS + 1;
  localparam int LAST_LINE_BITS = WORD_BITS + 2;
  localparam int ROW_BITS = LAST_LINE_BITS + 1;

  localparam logic [8:0] FIRST_ROW_OUTSIDE = 9'b0_1111_1111;
  localparam logic [3:0] DRAIN_CLOCKS = 4'd10;

  phase_t      phase;
  logic [BEAT_BITS-1:0] beat_count;
  logic        pad_second;
  logic [ROW_BITS-1:0] row;
  logic        flushing;
  logic [1:0]  flush_count;
  logic [8:0]  outside;

  logic [WORD_BITS-1:0] active_groups;
  logic [LAST_LINE_BITS-1:0] active_last_line;
  logic        active_binned;
  logic [SETTINGS_BITS-4:0] pending_settings;
  logic        pending_valid;
  logic        bist_after;
  logic [2:0]  fetch_pipe;
  logic        fetch_cancel;
  logic        fetch_commit;
  logic [3:0]  drain_count;

  logic [BEAT_BITS-1:0] beats_last;
  logic [WORD_BITS:0] words_per_line;
  logic [WORD_BITS-2:0] groups_last;
  logic [WORD_BITS:0] word_ahead;
  logic        last_beat;
  logic        last_line_row;
  logic        in_flush;

  logic        port_sof;
  logic        bist_hold;
  logic        sof_ready;
  logic        accept_sof;
  logic        sof_error;
  logic        bist_hit;
  logic        line_error;
  logic        pad_error;
  logic        flush_error;
  logic        drop;
  logic        accept_line;
  logic        real_beat;
  logic        pad_slot;
  logic        flush_slot;
  logic        any_beat;

  logic        fetch_busy;
  logic        fetch_wanted;
  logic        cancel_now;
  logic        commit;

  logic        s1_valid;
  logic        s1_real;
  logic        s1_pad;
  logic        s1_odd;
  logic [WORD_BITS-1:0] s1_word;
  logic [2:0]  s1_row;
  logic [8:0]  s1_outside;
  logic        s1_out_valid;
  logic        s1_tuser;
  logic        s1_tlast;
  logic        s1_binned;

  logic        record_clk;
  logic        pixel_clk;
  logic        column_clk;
  logic        pending_clk;
  logic        active_clk;

  // Derive the line geometry
  // The width is kept in groups of four beats, from 2 to LINE_WORDS / 2. The largest count wraps to 0 in the bits
  // below its top bit, which still gives the all-ones beat and group counts below.
  assign beats_last = {active_groups[WORD_BITS-2:0], 2'b00} - BEAT_BITS'(1);
  assign words_per_line = {active_groups, 1'b0};
  assign groups_last = active_groups[WORD_BITS-2:0] - (WORD_BITS-1)'(1);
  assign last_beat = beat_count == beats_last;
  assign last_line_row = row == {1'b0, active_last_line};
  assign in_flush = (phase == FLUSH) | ((phase == PAD) & flushing);

  // Judge the beat at the port
  // The tagger keeps row 0 word 0 for the first group of every frame, so a start of frame is taken in any idle clock
  // while BIST does not hold the memories, the edge at which running falls included. A beat in the padding after any real
  // line drops the frame, while during the flush only a start of frame is an error and the flush goes on.
  assign port_sof = s_axis_tvalid & s_axis_tuser;
  assign bist_hold = bist_sel | bist_start;
  assign sof_ready = configured & ~bist_hold;
  assign accept_sof = (phase == IDLE) & port_sof & sof_ready & ~s_axis_tlast;
  assign sof_error = (phase == IDLE) & port_sof & sof_ready & s_axis_tlast;
  assign bist_hit = (phase == IDLE) & port_sof & configured & bist_hold;
  assign line_error = (phase == LINE) & s_axis_tvalid & (s_axis_tuser | (s_axis_tlast != last_beat));
  assign pad_error = (phase == PAD) & ~flushing & s_axis_tvalid;
  assign flush_error = in_flush & port_sof;
  assign drop = line_error | pad_error;

  // Let BIST start only from idle
  // The bridge takes a BIST start in this clock's state, so a start of frame taken at the same edge refuses it.
  assign bist_ready = (phase == IDLE) & (drain_count == 4'd0) & ~fetch_busy & ~fetch_wanted & ~accept_sof;

  // Pass beats into the input register
  assign accept_line = (phase == LINE) & s_axis_tvalid & ~drop;
  assign real_beat = accept_sof | accept_line;
  assign pad_slot = (phase == PAD) & ~drop;
  assign flush_slot = (phase == FLUSH) & ~drop;
  assign any_beat = real_beat | pad_slot | flush_slot;

  // Read the word two beats ahead
  // The last two odd beats of a line read words 0 and 1 for the next line. The request looks only at tvalid, not at
  // the stream checks, to keep the port-to-macro path short. A read for a beat that then drops the frame is harmless.
  assign word_ahead = {1'b0, beat_count[WORD_BITS:1]} + (WORD_BITS+1)'(2);
  assign read_request = (((phase == LINE) & s_axis_tvalid) | flush_slot) & beat_count[0];

  always_comb begin
    if (word_ahead >= words_per_line) begin
      read_word = WORD_BITS'(word_ahead - words_per_line);
      read_row = row[2:0] + 3'd1;
    end else begin
      read_word = word_ahead[WORD_BITS-1:0];
      read_row = row[2:0];
    end
  end

  // Prefetch map words and classify the beat
  assign beat_accept = real_beat;
  assign beat_quarter = beat_count[1:0];
  assign beat_binned = active_binned;
  assign group_start = real_beat & (beat_count[1:0] == 2'd0);
  assign group_end = real_beat & (beat_count[1:0] == 2'd3);
  assign group_index = beat_count[3:2];
  assign first_group = (row == ROW_BITS'(0)) & (beat_count[WORD_BITS:2] == '0);
  assign line_last_group = beat_count[WORD_BITS:2] == groups_last;
  assign frame_last_line = last_line_row;
  assign map_row = row[5:0];

  // Sequence the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      beat_count <= '0;
      pad_second <= 1'b0;
      row <= '0;
      flushing <= 1'b0;
      flush_count <= '0;
      outside <= FIRST_ROW_OUTSIDE;
    end else if (drop) begin
      phase <= IDLE;
      beat_count <= '0;
      pad_second <= 1'b0;
      row <= '0;
      flushing <= 1'b0;
      flush_count <= '0;
      outside <= FIRST_ROW_OUTSIDE;
    end else begin
      case (phase)
        IDLE: begin
          if (accept_sof) begin
            phase <= LINE;
            beat_count <= BEAT_BITS'(1);
          end
        end
        LINE: begin
          if (accept_line) begin
            if (last_beat) begin
              phase <= PAD;
            end else begin
              beat_count <= beat_count + BEAT_BITS'(1);
            end
          end
        end
        FLUSH: begin
          if (last_beat) begin
            phase <= PAD;
          end else begin
            beat_count <= beat_count + BEAT_BITS'(1);
          end
        end
        default: begin
          if (!pad_second) begin
            pad_second <= 1'b1;
          end else if (flushing && flush_count == 2'd3) begin
            phase <= IDLE;
            beat_count <= '0;
            pad_second <= 1'b0;
            row <= '0;
            flushing <= 1'b0;
            flush_count <= '0;
            outside <= FIRST_ROW_OUTSIDE;
          end else begin
            phase <= (flushing || last_line_row) ? FLUSH : LINE;
            beat_count <= '0;
            pad_second <= 1'b0;
            row <= row + ROW_BITS'(1);
            flushing <= flushing | last_line_row;
            flush_count <= flushing ? flush_count + 2'd1 : 2'd0;
            outside <= {flushing | last_line_row, outside[8:1]};
          end
        end
      endcase
    end
  end

  // Count down the pipeline behind the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (any_beat) begin
      drain_count <= DRAIN_CLOCKS;
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // Fetch row 0 word 0 while idle
  // A commit fetches from the pending bank. Without one, the end of a BIST run fetches the word again from the
  // active bank. The tagger already holds it from the march's last read, so a start of frame may cut that fetch
  // short. The fetch keeps busy high for four clocks, so the end of the run is reported as idle.
  assign fetch_busy = |fetch_pipe;
  assign fetch_wanted = pending_valid | (configured & bist_after);
  assign fetch_start = (phase == IDLE) & ~accept_sof & ~bist_running & ~bist_start & ~fetch_busy & fetch_wanted;
  assign fetch_bank = pending_valid ? pending_settings[0] : active_bank;
  assign cancel_now = apply_valid | accept_sof | bist_running | bist_start;
  assign fetch_load = fetch_pipe[2] & ~fetch_cancel & ~cancel_now;
  assign commit = fetch_load & fetch_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe <= '0;
      fetch_cancel <= 1'b0;
      fetch_commit <= 1'b0;
      fetch_load_bank <= 1'b0;
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], fetch_start};
      if (fetch_start) begin
        fetch_cancel <= cancel_now;
        fetch_commit <= pending_valid;
        fetch_load_bank <= fetch_bank;
      end else begin
        fetch_cancel <= fetch_cancel | cancel_now;
      end
    end
  end

  // Mark the end of a BIST run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_after <= 1'b0;
    end else if (bist_sel) begin
      bist_after <= 1'b1;
    end else if (fetch_load || accept_sof) begin
      bist_after <= 1'b0;
    end
  end

  // Hold the pending settings
  dms_clock_gate u_pending_gate (
    .clk(clk),
    .enable(apply_valid),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_settings <= {apply_settings[SETTINGS_BITS-1:5], apply_settings[1:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (apply_valid) begin
      pending_valid <= 1'b1;
    end else if (commit) begin
      pending_valid <= 1'b0;
    end
  end

  // Commit the settings with the row 0 word
  dms_clock_gate u_active_gate (
    .clk(clk),
    .enable(commit),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_binned <= pending_settings[1];
    active_groups <= pending_settings[WORD_BITS+1:2];
    active_last_line <= pending_settings[2*WORD_BITS+3:WORD_BITS+2];
  end

  // Keep the bank and the configured flag on the free clock
  // A reset that is low from power-up then clears them at the first edge, also in a simulation that sees no reset edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      configured <= 1'b0;
    end else if (commit) begin
      active_bank <= pending_settings[0];
      configured <= 1'b1;
    end
  end

  // Keep the sticky stream flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
      bist_drop <= 1'b0;
    end else begin
      if (line_error || pad_error || flush_error || sof_error) begin
        stream_error <= 1'b1;
      end else if (clear_stream_error) begin
        stream_error <= 1'b0;
      end
      if (bist_hit) begin
        bist_drop <= 1'b1;
      end else if (clear_bist_drop) begin
        bist_drop <= 1'b0;
      end
    end
  end

  // Check that BIST never meets a frame
  always_ff @(posedge clk) begin
    if (rst_n && bist_running) begin
      bist_apart_from_frames : assert (phase == IDLE);
    end
  end

  // Report idle and pending swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_idle <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      pix_idle <= (phase == IDLE) & (drain_count == 4'd0) & ~fetch_busy & ~(fetch_wanted & ~bist_running);
      swap_pending <= pending_valid & (pending_settings[0] != active_bank);
    end
  end

  // Load the input register
  dms_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(real_beat),
    .test_enable(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    beat_pixels <= s_axis_tdata;
  end

  // Record the beat beside it
  dms_clock_gate u_record_gate (
    .clk(clk),
    .enable(any_beat),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_real <= 1'b0;
      s1_pad <= 1'b0;
      s1_odd <= 1'b0;
      s1_word <= '0;
      s1_row <= '0;
      s1_outside <= '0;
      s1_out_valid <= 1'b0;
      s1_tuser <= 1'b0;
      s1_tlast <= 1'b0;
      s1_binned <= 1'b0;
    end else begin
      s1_real <= real_beat;
      s1_pad <= pad_slot;
      s1_odd <= beat_count[0];
      s1_word <= beat_count[WORD_BITS:1];
      s1_row <= row[2:0];
      s1_outside <= pad_slot ? 9'h1FF : outside;
      s1_out_valid <= (|row[ROW_BITS-1:2]) & (pad_slot | (|beat_count[WORD_BITS:1]));
      s1_tuser <= ~pad_slot & (row == ROW_BITS'(4)) & (beat_count == BEAT_BITS'(2));
      s1_tlast <= pad_slot & pad_second;
      s1_binned <= active_binned;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= any_beat;
    end
  end

  assign beat_valid = s1_valid;
  assign beat_real = s1_real;
  assign beat_pad = s1_pad;
  assign beat_odd = s1_odd;
  assign beat_word = s1_word;
  assign beat_row = s1_row;
  assign beat_outside = s1_outside;

  // Carry the flags through the rotation stage
  dms_clock_gate u_column_gate (
    .clk(clk),
    .enable(s1_valid),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_out_valid <= 1'b0;
      column_tuser <= 1'b0;
      column_tlast <= 1'b0;
      column_binned <= 1'b0;
    end else begin
      column_out_valid <= s1_out_valid;
      column_tuser <= s1_tuser;
      column_tlast <= s1_tlast;
      column_binned <= s1_binned;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= s1_valid;
    end
  end

endmodule
