// Register bridge

module dms_cfg_bridge #(
  parameter int LINE_WORDS = 512,
  localparam int SETTINGS_BITS = 2 * $clog2(LINE_WORDS) + 7
) (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        rst_pix_n,
  output logic        pix_ready,
  output logic        cmd_ready,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [7:0]  cmd_addr,
  input  logic [31:0] cmd_data,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  input  logic        clk_pix,
  input  logic        pix_rst_n,
  input  logic        rst_cfg_n,
  input  logic        scan_en,
  input  logic        bist_ready,
  input  logic        swap_pending,
  input  logic        bist_running,
  output logic        apply_valid,
  output logic [SETTINGS_BITS-1:0] apply_settings,
  output logic        map_req,
  output logic        map_we,
  output logic [7:0]  map_addr,
  output logic [31:0] map_wdata,
  input  logic        map_done,
  input  logic [31:0] map_rdata,
  output logic        bist_start,
  output logic        clear_stream_error,
  output logic        clear_bist_drop
);

  localparam logic [2:0] OP_APPLY = 3'd0;
  localparam logic [2:0] OP_MAP_READ = 3'd1;
  localparam logic [2:0] OP_MAP_WRITE = 3'd2;
  localparam logic [2:0] OP_BIST_START = 3'd3;
  localparam logic [2:0] OP_CLEAR = 3'd4;

  localparam int SETTLE_CYCLES = 3;

  logic        request;
  logic        loading;
  logic        returning;
  logic        ack_seen;
  logic        cfg_clear;
  logic        held_gclk;
  logic [2:0]  held_op;
  logic [7:0]  held_addr;
  logic [31:0] held_data;
  logic        request_seen;
  logic        cfg_ready;
  logic        pix_clear;
  logic        ack;
  logic        capture;
  logic        decode;
  logic        waiting;
  logic        settling;
  logic [1:0]  settle_count;
  logic        finish;
  logic        command_gclk;
  logic [2:0]  command_op;
  logic [7:0]  command_addr;
  logic [31:0] command_data;
  logic        op_apply;
  logic        op_map;
  logic        op_bist;
  logic        op_clear;
  logic        map_refused;
  logic        bist_refused;
  logic        response_load;
  logic        response_gclk;
  logic        response_error;
  logic [31:0] response_data;

  // Configuration half

  // Watch the pixel reset
  // The configuration reset leaves this synchronizer running, since the pixel domain's state does not change with it.
  dms_sync #(.WIDTH(1), .CLEARED(1'b0)) u_pix_reset_sync (
    .clk      (clk_cfg),
    .rst_n    (cfg_rst_n),
    .async_in (rst_pix_n),
    .sync_out (pix_ready)
  );

  // Watch the acknowledge
  dms_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk_cfg),
    .rst_n    (cfg_rst_n),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  assign cfg_clear = ~pix_ready;

  // Accept only with the previous acknowledge gone
  assign cmd_ready = ~loading & ~request & ~returning & ~ack_seen & ~cfg_clear;

  // Hold the request data
  // These registers have no reset, so a configuration reset never changes them while the pixel half samples them.
  dms_clock_gate u_held_gate (
    .clk         (clk_cfg),
    .enable      (cmd_valid & cmd_ready),
    .test_enable (scan_en),
    .gated_clk   (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_op <= cmd_op;
    held_addr <= cmd_addr;
    held_data <= cmd_data;
  end

  // Run the four phases
  // The request rises one cycle after the data is loaded, so the data is settled before the pixel half sees it.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      loading <= 1'b0;
      request <= 1'b0;
      returning <= 1'b0;
    end else if (cfg_clear) begin
      loading <= 1'b0;
      request <= 1'b0;
      returning <= 1'b0;
    end else begin
      loading <= cmd_valid & cmd_ready;
      request <= loading | (request & ~ack_seen);
      returning <= (request & ack_seen) | (returning & ack_seen);
    end
  end

  // Return the response
  assign rsp_valid = request & ack_seen;
  assign rsp_error = response_error;
  assign rsp_rdata = response_data;

  // Pixel half

  // Watch the request
  dms_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk_pix),
    .rst_n    (pix_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Watch the configuration reset
  // The pixel reset leaves this synchronizer running, as its mirror in the configuration half.
  dms_sync #(.WIDTH(1), .CLEARED(1'b0)) u_cfg_reset_sync (
    .clk      (clk_pix),
    .rst_n    (pix_rst_n),
    .async_in (rst_cfg_n),
    .sync_out (cfg_ready)
  );

  assign pix_clear = ~cfg_ready;

  // Take a new request only from idle
  assign capture = request_seen & ~ack & ~decode & ~waiting & ~settling & ~pix_clear;

  // Capture the held data
  dms_clock_gate u_command_gate (
    .clk         (clk_pix),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_gclk)
  );

  always_ff @(posedge command_gclk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      command_op <= 3'd0;
      command_addr <= 8'd0;
      command_data <= 32'd0;
    end else begin
      command_op <= held_op;
      command_addr <= held_addr;
      command_data <= held_data;
    end
  end

  // Decode the operation
  assign op_apply = command_op == OP_APPLY;
  assign op_map = (command_op == OP_MAP_READ) | (command_op == OP_MAP_WRITE);
  assign op_bist = command_op == OP_BIST_START;
  assign op_clear = command_op == OP_CLEAR;

  // Refuse from the pixel-domain levels
  assign map_refused = bist_running | swap_pending;
  assign bist_refused = bist_running | ~bist_ready;

  // Sequence the transfer
  assign finish = settling & (settle_count == 2'd0);

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      decode <= 1'b0;
      waiting <= 1'b0;
      settling <= 1'b0;
      settle_count <= 2'd0;
      ack <= 1'b0;
    end else if (pix_clear) begin
      decode <= 1'b0;
      waiting <= 1'b0;
      settling <= 1'b0;
      settle_count <= 2'd0;
      ack <= 1'b0;
    end else begin
      decode <= capture;
      waiting <= (decode & op_map & ~map_refused) | (waiting & ~map_done);
      settling <= (decode & ~(op_map & ~map_refused)) | (waiting & map_done) | (settling & ~finish);
      if (decode | (waiting & map_done)) begin
        settle_count <= 2'(SETTLE_CYCLES - 1);
      end else if (settling) begin
        settle_count <= settle_count - 2'd1;
      end
      ack <= finish | (ack & request_seen);
    end
  end

  // Issue one strobe per transfer
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      apply_valid <= 1'b0;
      map_req <= 1'b0;
      bist_start <= 1'b0;
      clear_stream_error <= 1'b0;
      clear_bist_drop <= 1'b0;
    end else begin
      apply_valid <= decode & ~pix_clear & op_apply;
      map_req <= decode & ~pix_clear & op_map & ~map_refused;
      bist_start <= decode & ~pix_clear & op_bist & ~bist_refused;
      clear_stream_error <= decode & ~pix_clear & op_clear & command_data[1];
      clear_bist_drop <= decode & ~pix_clear & op_clear & command_data[2];
    end
  end

  assign apply_settings = command_data[SETTINGS_BITS-1:0];
  assign map_we = command_op == OP_MAP_WRITE;
  assign map_addr = command_addr;
  assign map_wdata = command_data;

  // Hold the response
  // These registers have no reset, so a pixel reset never changes them while the configuration half samples them.
  assign response_load = decode | (waiting & map_done);

  dms_clock_gate u_response_gate (
    .clk         (clk_pix),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (decode) begin
      response_error <= (op_map & map_refused) | (op_bist & bist_refused);
      response_data <= 32'd0;
    end else begin
      response_error <= 1'b0;
      response_data <= map_we ? 32'd0 : map_rdata;
    end
  end

endmodule
