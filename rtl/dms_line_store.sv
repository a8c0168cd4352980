// Line store

module dms_line_store #(
  parameter int LINE_WORDS = 512,
  localparam int WORD_BITS = $clog2(LINE_WORDS)
) (
  input  logic         clk,
  input  logic         quiesce_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         read_request,
  input  logic [WORD_BITS-1:0] read_word,
  input  logic [2:0]   read_row,
  input  logic         beat_valid,
  input  logic         beat_real,
  input  logic         beat_pad,
  input  logic         beat_odd,
  input  logic [WORD_BITS-1:0] beat_word,
  input  logic [2:0]   beat_row,
  input  logic [8:0]   beat_outside,
  input  logic [23:0]  beat_pixels,
  input  logic [7:0]   beat_classes,
  output logic [287:0] column,
  input  logic         bist_sel,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic [WORD_BITS-1:0] bist_addr,
  input  logic         bist_wdata_bit,
  output logic [511:0] line_rdata
);

  localparam logic [3:0] OUTSIDE = 4'b1111;

  logic [31:0]  beat_entries;
  logic         write_request;
  logic         pack_request;
  logic         word_load;
  logic         bist_read;
  logic         bist_write;
  logic [7:0]   read_next;
  logic [7:0]   write_next;
  logic [7:0]   ren_q;
  logic [7:0]   wen_q;
  logic [7:0]   macro_men;
  logic [WORD_BITS-1:0] address_q [4];
  logic [63:0]  din_q [4];
  logic [63:0]  read_data [8];
  logic [63:0]  word_q [8];
  logic [287:0] column_next;
  logic         column_clk;

  // Join pixels and classes
  assign beat_entries = {beat_classes[7:4], beat_pixels[23:12], beat_classes[3:0], beat_pixels[11:0]};

  // Decode the beat in the input register
  assign write_request = beat_valid & beat_real & beat_odd;
  assign pack_request = beat_valid & beat_real & ~beat_odd;
  assign word_load = beat_valid & ~beat_pad & beat_odd;

  // Decode BIST requests
  assign bist_read = bist_sel & bist_men & ~bist_wen;
  assign bist_write = bist_sel & bist_men & bist_wen;

  // Route requests to the macros
  // Reads go to six of the eight macros and the write goes to the live row's macro. They come on alternate edges.
  // Memory k serves window row (k - read_row) mod 8 of the line that the read is for. Rows 1 and 7 hold no
  // registers, so those two memories are not read.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] served_row;
      served_row = k[2:0] - read_row;
      read_next[k] = bist_sel ? bist_read : (read_request & (served_row != 3'd1) & (served_row != 3'd7));
      write_next[k] = bist_sel ? bist_write : (write_request & (beat_row == k[2:0]));
    end
  end

  // Register requests per channel
  for (genvar c = 0; c < 4; c++) begin : g_channel

    logic        channel_write;
    logic        channel_pack;
    logic        request_enable;
    logic        request_clk;
    logic        low_clk;
    logic        high_clk;
    logic [1:0]  channel_ren_q;
    logic [1:0]  channel_wen_q;
    logic [WORD_BITS-1:0] channel_address_q;
    logic [31:0] low_q;
    logic [31:0] high_q;

    assign channel_write = write_request & (beat_row[2:1] == c[1:0]);
    assign channel_pack = pack_request & (beat_row[2:1] == c[1:0]);

    // Open for a request, to clear the last one, and during reset
    assign request_enable = bist_sel | read_request | channel_write | (|channel_ren_q) | (|channel_wen_q) | ~quiesce_n;

    dms_clock_gate u_request_gate (
      .clk(clk),
      .enable(request_enable),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    // Load enables and address
    // These registers have no reset. They clear while quiesce_n is low so that no macro is enabled after a reset.
    always_ff @(posedge request_clk) begin
      channel_ren_q <= read_next[2*c +: 2] & {2{quiesce_n}};
      channel_wen_q <= write_next[2*c +: 2] & {2{quiesce_n}};
      if (bist_sel) begin
        channel_address_q <= bist_addr;
      end else if (read_request) begin
        channel_address_q <= read_word;
      end else begin
        channel_address_q <= beat_word;
      end
    end

    // Pack the even beat
    dms_clock_gate u_low_gate (
      .clk(clk),
      .enable(bist_sel | channel_pack),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= bist_sel ? {32{bist_wdata_bit}} : beat_entries;
    end

    // Pack the odd beat with the write
    dms_clock_gate u_high_gate (
      .clk(clk),
      .enable(bist_sel | channel_write),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge high_clk) begin
      high_q <= bist_sel ? {32{bist_wdata_bit}} : beat_entries;
    end

    assign ren_q[2*c +: 2] = channel_ren_q;
    assign wen_q[2*c +: 2] = channel_wen_q;
    assign address_q[c] = channel_address_q;
    assign din_q[c] = {high_q, low_q};

  end

  // Enable a macro only for a request
  assign macro_men = (ren_q | wen_q) & {8{quiesce_n}};

  // Line memories, one line of LINE_WORDS words each
  if (LINE_WORDS == 1024) begin : g_deep

    dms_sram_1024x64 u_line0 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[0]),
      .wen(wen_q[0]),
      .ren(ren_q[0]),
      .addr(address_q[0]),
      .din(din_q[0]),
      .rdata(read_data[0])
    );

    dms_sram_1024x64 u_line1 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[1]),
      .wen(wen_q[1]),
      .ren(ren_q[1]),
      .addr(address_q[0]),
      .din(din_q[0]),
      .rdata(read_data[1])
    );

    dms_sram_1024x64 u_line2 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[2]),
      .wen(wen_q[2]),
      .ren(ren_q[2]),
      .addr(address_q[1]),
      .din(din_q[1]),
      .rdata(read_data[2])
    );

    dms_sram_1024x64 u_line3 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[3]),
      .wen(wen_q[3]),
      .ren(ren_q[3]),
      .addr(address_q[1]),
      .din(din_q[1]),
      .rdata(read_data[3])
    );

    dms_sram_1024x64 u_line4 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[4]),
      .wen(wen_q[4]),
      .ren(ren_q[4]),
      .addr(address_q[2]),
      .din(din_q[2]),
      .rdata(read_data[4])
    );

    dms_sram_1024x64 u_line5 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[5]),
      .wen(wen_q[5]),
      .ren(ren_q[5]),
      .addr(address_q[2]),
      .din(din_q[2]),
      .rdata(read_data[5])
    );

    dms_sram_1024x64 u_line6 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[6]),
      .wen(wen_q[6]),
      .ren(ren_q[6]),
      .addr(address_q[3]),
      .din(din_q[3]),
      .rdata(read_data[6])
    );

    dms_sram_1024x64 u_line7 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[7]),
      .wen(wen_q[7]),
      .ren(ren_q[7]),
      .addr(address_q[3]),
      .din(din_q[3]),
      .rdata(read_data[7])
    );

  end else begin : g_shallow

    dms_sram_512x64 u_line0 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[0]),
      .wen(wen_q[0]),
      .ren(ren_q[0]),
      .addr(address_q[0]),
      .din(din_q[0]),
      .rdata(read_data[0])
    );

    dms_sram_512x64 u_line1 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[1]),
      .wen(wen_q[1]),
      .ren(ren_q[1]),
      .addr(address_q[0]),
      .din(din_q[0]),
      .rdata(read_data[1])
    );

    dms_sram_512x64 u_line2 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[2]),
      .wen(wen_q[2]),
      .ren(ren_q[2]),
      .addr(address_q[1]),
      .din(din_q[1]),
      .rdata(read_data[2])
    );

    dms_sram_512x64 u_line3 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[3]),
      .wen(wen_q[3]),
      .ren(ren_q[3]),
      .addr(address_q[1]),
      .din(din_q[1]),
      .rdata(read_data[3])
    );

    dms_sram_512x64 u_line4 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[4]),
      .wen(wen_q[4]),
      .ren(ren_q[4]),
      .addr(address_q[2]),
      .din(din_q[2]),
      .rdata(read_data[4])
    );

    dms_sram_512x64 u_line5 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[5]),
      .wen(wen_q[5]),
      .ren(ren_q[5]),
      .addr(address_q[2]),
      .din(din_q[2]),
      .rdata(read_data[5])
    );

    dms_sram_512x64 u_line6 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[6]),
      .wen(wen_q[6]),
      .ren(ren_q[6]),
      .addr(address_q[3]),
      .din(din_q[3]),
      .rdata(read_data[6])
    );

    dms_sram_512x64 u_line7 (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .men(macro_men[7]),
      .wen(wen_q[7]),
      .ren(ren_q[7]),
      .addr(address_q[3]),
      .din(din_q[3]),
      .rdata(read_data[7])
    );

  end

  // Hand read data to BIST
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      line_rdata[64*k +: 64] = read_data[k];
    end
  end

  // Hold each macro's word for two beats
  for (genvar k = 0; k < 8; k++) begin : g_word

    logic        word_clk;
    logic [63:0] macro_word_q;

    dms_clock_gate u_word_gate (
      .clk(clk),
      .enable(word_load),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      macro_word_q <= read_data[k];
    end

    assign word_q[k] = macro_word_q;

  end

  // Rotate stored rows into window order
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0]  source;
      logic [31:0] pair;
      source = beat_row + k[2:0];
      pair = beat_odd ? word_q[source][63:32] : word_q[source][31:0];
      if (beat_outside[k]) begin
        pair[31:28] = OUTSIDE;
        pair[15:12] = OUTSIDE;
      end
      column_next[32*k +: 32] = pair;
    end
    column_next[287:256] = beat_entries;
    if (beat_outside[8]) begin
      column_next[287:284] = OUTSIDE;
      column_next[271:268] = OUTSIDE;
    end
  end

  // Register the column pair
  dms_clock_gate u_column_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  // Rows 1 and 7 lie three lines from the centre, where no tap reads, so they hold no register.
  for (genvar k = 0; k < 9; k++) begin : g_column

    if (k == 1 || k == 7) begin : g_unread
      assign column[32*k +: 32] = {OUTSIDE, 12'd0, OUTSIDE, 12'd0};
    end else begin : g_kept
      logic [31:0] pair_q;

      always_ff @(posedge column_clk) begin
        pair_q <= column_next[32*k +: 32];
      end

      assign column[32*k +: 32] = pair_q;
    end

  end

  // Check reads and writes never meet
  always_ff @(posedge clk) begin
    if (quiesce_n && read_request) begin
      read_write_apart : assert (!write_request);
    end
  end

endmodule
