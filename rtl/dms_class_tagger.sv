// Class tagger

module dms_class_tagger (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        active_bank,
  input  logic        group_start,
  input  logic [1:0]  group_index,
  input  logic        line_last_group,
  input  logic        frame_last_line,
  input  logic [5:0]  map_row,
  input  logic        fetch_start,
  input  logic        fetch_bank,
  input  logic        fetch_load,
  input  logic        fetch_load_bank,
  input  logic        first_group,
  input  logic        bist_first_word,
  input  logic        beat_accept,
  input  logic        group_end,
  input  logic [1:0]  beat_quarter,
  input  logic        beat_binned,
  output logic [7:0]  beat_classes,
  output logic        map_request,
  output logic        map_bank,
  output logic [7:0]  map_address,
  input  logic [63:0] map_rdata_bank
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_CLUSTER = 2'd1;
  localparam logic [1:0] KIND_PD = 2'd2;
  localparam logic [1:0] KIND_SPECIAL = 2'd3;

  logic [7:0]  next_address;
  logic        load_bank;
  logic [31:0] load_word;
  logic        first_clk;
  logic [31:0] first_word;
  logic [31:0] word_q;
  logic        word_clk;
  logic [31:0] beat_word;
  logic [7:0]  map_pair;
  logic [7:0]  class_next;
  logic        class_clk;

  // Address the next group's word
  // A group of four beats uses one word. After a line's last group comes word 0 of the next row, and after the
  // frame's last line word 0 of row 0.
  always_comb begin
    if (!line_last_group) begin
      next_address = {map_row, group_index + 2'd1};
    end else if (!frame_last_line) begin
      next_address = {map_row + 6'd1, 2'd0};
    end else begin
      next_address = 8'd0;
    end
  end

  // Request from the active bank, or row 0 from the fetch bank
  assign map_request = group_start | fetch_start;
  assign map_bank = fetch_start ? fetch_bank : active_bank;
  assign map_address = fetch_start ? 8'd0 : next_address;

  // Keep row 0 word 0 of the active bank for the first group of a frame
  // A fetch lands it from its bank, and BIST's last read of address 0 lands word 0 of both banks, of which the
  // active one is kept. The first group never waits for a fetch, so a start of frame can come in the clock after
  // a drop, whatever word the dropped frame left in the tagger.
  assign load_bank = fetch_load ? fetch_load_bank : active_bank;
  assign load_word = load_bank ? map_rdata_bank[63:32] : map_rdata_bank[31:0];

  dms_clock_gate u_first_gate (
    .clk(clk),
    .enable(fetch_load | bist_first_word),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= load_word;
  end

  // Take the next group's word with the group's last beat
  dms_clock_gate u_word_gate (
    .clk(clk),
    .enable(group_end),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= active_bank ? map_rdata_bank[63:32] : map_rdata_bank[31:0];
  end

  // Pick the classes of the beat at the port
  assign beat_word = first_group ? first_word : word_q;
  assign map_pair = beat_word[8*beat_quarter +: 8];

  // Remap special and binned cluster sites
  // The special kind becomes a PD site, so 4'b1111 always means a position outside the frame.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0] kind;
      kind = map_pair[4*p+2 +: 2];
      if (kind == KIND_SPECIAL) begin
        kind = KIND_PD;
      end else if (beat_binned && kind == KIND_CLUSTER) begin
        kind = KIND_NORMAL;
      end
      class_next[4*p +: 4] = {kind, map_pair[4*p +: 2]};
    end
  end

  // Register the classes beside the pixels
  dms_clock_gate u_class_gate (
    .clk(clk),
    .enable(beat_accept),
    .test_enable(scan_en),
    .gated_clk(class_clk)
  );

  always_ff @(posedge class_clk) begin
    beat_classes <= class_next;
  end

endmodule
