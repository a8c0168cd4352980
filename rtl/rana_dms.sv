// Rana-DMS demosaic engine

module rana_dms #(
  parameter int NUM_DIRECTIONS = 7,
  parameter int LINE_WORDS = 512
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic [71:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched in the layout, so the scan inputs have no load here.
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int WORD_BITS = $clog2(LINE_WORDS);
  localparam int SETTINGS_BITS = 2 * WORD_BITS + 7;

  // Resets
  logic         cfg_rst_n;
  // verilator lint_off UNUSEDSIGNAL
  // The configuration domain has no macros to quiesce.
  logic         cfg_quiesce_n;
  // verilator lint_on UNUSEDSIGNAL
  logic         pix_rst_n;
  logic         pix_quiesce_n;

  // Register port and bridge
  logic         pix_ready;
  logic         cmd_ready;
  logic         cmd_valid;
  logic [2:0]   cmd_op;
  logic [7:0]   cmd_addr;
  logic [31:0]  cmd_data;
  logic         rsp_valid;
  logic         rsp_error;
  logic [31:0]  rsp_rdata;
  logic         apply_valid;
  logic [SETTINGS_BITS-1:0] apply_settings;
  logic         map_req;
  logic         map_we;
  logic [7:0]   map_addr;
  logic [31:0]  map_wdata;
  logic         map_done;
  logic [31:0]  map_rdata;
  logic         bist_start;
  logic         clear_stream_error;
  logic         clear_bist_drop;

  // Pixel-domain status
  logic         bist_ready;
  logic         pix_idle;
  logic         swap_pending;
  logic         configured;
  logic         stream_error;
  logic         bist_drop;

  // Memory BIST
  logic         bist_sel;
  logic         bist_men;
  logic         bist_wen;
  logic [WORD_BITS-1:0] bist_addr;
  logic         bist_wdata_bit;
  logic         bist_first_word;
  logic         bist_running;
  logic         bist_done;
  logic         bist_fail;
  logic [9:0]   bist_fail_mask;
  logic [511:0] line_rdata;
  logic [63:0]  map_rdata_bank;

  // Frame timer to tagger and stores
  logic         active_bank;
  logic         group_start;
  logic [1:0]   group_index;
  logic         line_last_group;
  logic         frame_last_line;
  logic [5:0]   map_row;
  logic         fetch_start;
  logic         fetch_bank;
  logic         fetch_load;
  logic         fetch_load_bank;
  logic         first_group;
  logic         beat_accept;
  logic         group_end;
  logic [1:0]   beat_quarter;
  logic         beat_binned;
  logic [7:0]   beat_classes;
  logic         tag_request;
  logic         tag_bank;
  logic [7:0]   tag_address;
  logic         read_request;
  logic [WORD_BITS-1:0] read_word;
  logic [2:0]   read_row;
  logic         beat_valid;
  logic         beat_real;
  logic         beat_pad;
  logic         beat_odd;
  logic [WORD_BITS-1:0] beat_word;
  logic [2:0]   beat_row;
  logic [8:0]   beat_outside;
  logic [23:0]  beat_pixels;

  // Column and window
  logic         column_valid;
  logic         column_out_valid;
  logic         column_tuser;
  logic         column_tlast;
  logic         column_binned;
  logic [287:0] column;
  logic [1439:0] window;
  logic         window_valid;
  logic         window_tuser;
  logic         window_tlast;
  logic         window_binned;

  // Lanes
  logic [35:0]  lane0_rgb;
  logic [35:0]  lane1_rgb;
  logic         rgb_valid;
  logic         rgb_tuser;
  logic         rgb_tlast;
  logic         lane1_valid;
  logic         lane1_tuser;
  logic         lane1_tlast;

  // Synchronize the resets
  dms_reset_sync #(
    .STAGED(1'b0)
  ) u_reset_cfg (
    .clk(clk_cfg),
    .arst_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_n(cfg_rst_n),
    .quiesce_n(cfg_quiesce_n)
  );

  dms_reset_sync #(
    .STAGED(1'b1)
  ) u_reset_pix (
    .clk(clk_pix),
    .arst_n(rst_pix_n),
    .scan_mode(scan_mode),
    .rst_n(pix_rst_n),
    .quiesce_n(pix_quiesce_n)
  );

  // Registers
  dms_cfg_regs #(
    .LINE_WORDS(LINE_WORDS)
  ) u_cfg_regs (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .stream_error(stream_error),
    .bist_drop(bist_drop),
    .swap_pending(swap_pending),
    .busy(~pix_idle),
    .configured(configured),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_mask(bist_fail_mask),
    .pix_ready(pix_ready),
    .cmd_ready(cmd_ready),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_rdata(rsp_rdata),
    .cfg_irq(cfg_irq)
  );

  // Crossing into the pixel clock
  dms_cfg_bridge #(
    .LINE_WORDS(LINE_WORDS)
  ) u_cfg_bridge (
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n),
    .rst_pix_n(rst_pix_n),
    .pix_ready(pix_ready),
    .cmd_ready(cmd_ready),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_rdata(rsp_rdata),
    .clk_pix(clk_pix),
    .pix_rst_n(pix_rst_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_en(scan_en),
    .bist_ready(bist_ready),
    .swap_pending(swap_pending),
    .bist_running(bist_running),
    .apply_valid(apply_valid),
    .apply_settings(apply_settings),
    .map_req(map_req),
    .map_we(map_we),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_done(map_done),
    .map_rdata(map_rdata),
    .bist_start(bist_start),
    .clear_stream_error(clear_stream_error),
    .clear_bist_drop(clear_bist_drop)
  );

  // Memory BIST
  dms_mbist #(
    .LINE_WORDS(LINE_WORDS)
  ) u_mbist (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .line_rdata(line_rdata),
    .map_rdata_bank(map_rdata_bank),
    .bist_first_word(bist_first_word),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_mask(bist_fail_mask)
  );

  // Check the settings from the bridge
  always_ff @(posedge clk_pix) begin
    if (pix_quiesce_n && apply_valid) begin
      width_aligned : assert (apply_settings[4:2] == 3'b000);
    end
  end

  // Frame timer
  dms_frame_timer #(
    .LINE_WORDS(LINE_WORDS)
  ) u_frame_timer (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .apply_valid(apply_valid),
    .apply_settings(apply_settings),
    .clear_stream_error(clear_stream_error),
    .clear_bist_drop(clear_bist_drop),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_sel(bist_sel),
    .bist_ready(bist_ready),
    .pix_idle(pix_idle),
    .swap_pending(swap_pending),
    .configured(configured),
    .stream_error(stream_error),
    .bist_drop(bist_drop),
    .active_bank(active_bank),
    .group_start(group_start),
    .group_index(group_index),
    .line_last_group(line_last_group),
    .frame_last_line(frame_last_line),
    .map_row(map_row),
    .fetch_start(fetch_start),
    .fetch_bank(fetch_bank),
    .fetch_load(fetch_load),
    .fetch_load_bank(fetch_load_bank),
    .first_group(first_group),
    .beat_accept(beat_accept),
    .group_end(group_end),
    .beat_quarter(beat_quarter),
    .beat_binned(beat_binned),
    .read_request(read_request),
    .read_word(read_word),
    .read_row(read_row),
    .beat_valid(beat_valid),
    .beat_real(beat_real),
    .beat_pad(beat_pad),
    .beat_odd(beat_odd),
    .beat_word(beat_word),
    .beat_row(beat_row),
    .beat_outside(beat_outside),
    .beat_pixels(beat_pixels),
    .column_valid(column_valid),
    .column_out_valid(column_out_valid),
    .column_tuser(column_tuser),
    .column_tlast(column_tlast),
    .column_binned(column_binned)
  );

  // Class tagger
  dms_class_tagger u_class_tagger (
    .clk(clk_pix),
    .scan_en(scan_en),
    .active_bank(active_bank),
    .group_start(group_start),
    .group_index(group_index),
    .line_last_group(line_last_group),
    .frame_last_line(frame_last_line),
    .map_row(map_row),
    .fetch_start(fetch_start),
    .fetch_bank(fetch_bank),
    .fetch_load(fetch_load),
    .fetch_load_bank(fetch_load_bank),
    .first_group(first_group),
    .bist_first_word(bist_first_word),
    .beat_accept(beat_accept),
    .group_end(group_end),
    .beat_quarter(beat_quarter),
    .beat_binned(beat_binned),
    .beat_classes(beat_classes),
    .map_request(tag_request),
    .map_bank(tag_bank),
    .map_address(tag_address),
    .map_rdata_bank(map_rdata_bank)
  );

  // Map store
  dms_map_store #(
    .LINE_WORDS(LINE_WORDS)
  ) u_map_store (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .quiesce_n(pix_quiesce_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .active_bank(active_bank),
    .tag_request(tag_request),
    .tag_bank(tag_bank),
    .tag_address(tag_address),
    .map_req(map_req),
    .map_we(map_we),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_done(map_done),
    .map_rdata(map_rdata),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .map_rdata_bank(map_rdata_bank)
  );

  // Line store
  dms_line_store #(
    .LINE_WORDS(LINE_WORDS)
  ) u_line_store (
    .clk(clk_pix),
    .quiesce_n(pix_quiesce_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .read_request(read_request),
    .read_word(read_word),
    .read_row(read_row),
    .beat_valid(beat_valid),
    .beat_real(beat_real),
    .beat_pad(beat_pad),
    .beat_odd(beat_odd),
    .beat_word(beat_word),
    .beat_row(beat_row),
    .beat_outside(beat_outside),
    .beat_pixels(beat_pixels),
    .beat_classes(beat_classes),
    .column(column),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .line_rdata(line_rdata)
  );

  // Window
  dms_window u_window (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_out_valid(column_out_valid),
    .column_tuser(column_tuser),
    .column_tlast(column_tlast),
    .column_binned(column_binned),
    .column(column),
    .window(window),
    .window_valid(window_valid),
    .window_tuser(window_tuser),
    .window_tlast(window_tlast),
    .window_binned(window_binned)
  );

  // Lanes
  // Both lanes carry the same flags, so the formatter takes lane 0's.
  dms_lane #(
    .LANE(0),
    .NUM_DIRECTIONS(NUM_DIRECTIONS)
  ) u_lane0 (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .window(window),
    .window_valid(window_valid),
    .window_tuser(window_tuser),
    .window_tlast(window_tlast),
    .window_binned(window_binned),
    .rgb(lane0_rgb),
    .rgb_valid(rgb_valid),
    .rgb_tuser(rgb_tuser),
    .rgb_tlast(rgb_tlast)
  );

  dms_lane #(
    .LANE(1),
    .NUM_DIRECTIONS(NUM_DIRECTIONS)
  ) u_lane1 (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .window(window),
    .window_valid(window_valid),
    .window_tuser(window_tuser),
    .window_tlast(window_tlast),
    .window_binned(window_binned),
    .rgb(lane1_rgb),
    .rgb_valid(lane1_valid),
    .rgb_tuser(lane1_tuser),
    .rgb_tlast(lane1_tlast)
  );

  // Check the lanes stay in step
  always_ff @(posedge clk_pix) begin
    if (pix_quiesce_n && (rgb_valid || lane1_valid)) begin
      lanes_in_step : assert (rgb_valid && lane1_valid && rgb_tuser == lane1_tuser && rgb_tlast == lane1_tlast);
    end
  end

  // Formatter
  dms_formatter u_formatter (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .lane0_rgb(lane0_rgb),
    .lane1_rgb(lane1_rgb),
    .rgb_valid(rgb_valid),
    .rgb_tuser(rgb_tuser),
    .rgb_tlast(rgb_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  // Scan chains
  assign scan_out = 8'h00;

endmodule
