// Register file

module dms_cfg_regs #(
  parameter int LINE_WORDS = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        stream_error,
  input  logic        bist_drop,
  input  logic        swap_pending,
  input  logic        busy,
  input  logic        configured,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [9:0]  bist_fail_mask,

  input  logic        pix_ready,
  input  logic        cmd_ready,
  output logic        cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,

  output logic        cfg_irq
);

  // Size the frame fields from the line store
  localparam int WORD_BITS = $clog2(LINE_WORDS);
  localparam int WIDTH_BITS = WORD_BITS + 3;
  localparam int LAST_LINE_BITS = WORD_BITS + 2;
  localparam logic [WIDTH_BITS-1:0] WIDTH_MIN = WIDTH_BITS'(16);
  localparam logic [WIDTH_BITS-1:0] WIDTH_MAX = WIDTH_BITS'(4 * LINE_WORDS);
  localparam logic [LAST_LINE_BITS-1:0] LAST_LINE_RESET = LAST_LINE_BITS'(3 * LINE_WORDS - 1);

  // ID is 0x444D over the level byte and the revision byte, which comes from the revision cells
  // The level byte is 0x53 with 512-word lines and 0x34 with 1,024-word lines.
  localparam logic [7:0] ID_LEVEL = (LINE_WORDS == 1024) ? 8'h34 : 8'h53;
  localparam logic [23:0] ID_UPPER = {16'h444D, ID_LEVEL};

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MODE = 12'h001;
  localparam logic [11:0] ADDR_WIDTH = 12'h002;
  localparam logic [11:0] ADDR_LAST_LINE = 12'h003;
  localparam logic [11:0] ADDR_APPLY = 12'h004;
  localparam logic [11:0] ADDR_BIST = 12'h005;
  localparam logic [11:0] ADDR_STATUS = 12'h006;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h007;

  localparam logic [2:0] OP_APPLY = 3'd0;
  localparam logic [2:0] OP_MAP_READ = 3'd1;
  localparam logic [2:0] OP_MAP_WRITE = 3'd2;
  localparam logic [2:0] OP_BIST_START = 3'd3;
  localparam logic [2:0] OP_CLEAR = 3'd4;

  logic        stream_error_seen;
  logic        bist_drop_seen;
  logic        swap_pending_seen;
  logic        busy_seen;
  logic        configured_seen;
  logic        bist_running_seen;
  logic        bist_done_seen;
  logic        bist_fail_seen;
  logic [9:0]  bist_fail_mask_seen;
  logic [2:0]  status_valid;
  logic        pix_settled;
  logic        pix_settled_last;
  logic        queue_set;
  logic        refuse_settle;
  logic        armed;
  logic        sending;
  logic        waiting;
  logic        automatic_apply;
  logic [2:0]  host_op;
  logic        host_access;
  logic        hold_bridge;
  logic        hit_mode;
  logic        hit_width;
  logic        hit_last_line;
  logic        hit_apply;
  logic        hit_bist;
  logic        hit_status;
  logic        hit_irq_enable;
  logic        hit_map;
  logic        write_mode;
  logic        write_width;
  logic        write_last_line;
  logic        write_irq_enable;
  logic        width_valid;
  logic        bist_start_write;
  logic        status_clear_pixel;
  logic        needs_bridge;
  logic        start_bridge;
  logic        refused_local;
  logic        local_done;
  logic        bridge_lost;
  logic        bridge_done;
  logic        host_done;
  logic        host_failed;
  logic        start_automatic;
  logic        mode_gclk;
  logic        width_gclk;
  logic        last_line_gclk;
  logic        read_gclk;
  logic        irq_enable_gclk;
  logic        bank;
  logic        binned;
  logic [WIDTH_BITS-1:0] width;
  logic [LAST_LINE_BITS-1:0] last_line;
  logic        error;
  logic        clear_error;
  logic        bist_done_last;
  logic        bist_end;
  logic        clear_bist_end;
  logic        busy_last;
  logic        idle;
  logic        clear_idle;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_cause;
  logic [31:0] bist_word;
  logic [31:0] status_word;
  logic [31:0] local_rdata;
  logic [31:0] next_rdata;
  logic [7:0]  revision;

  // Revision byte of ID, from tie cells that a change in metal alone can rewire
  dms_revision u_revision (
    .revision (revision)
  );

  // Synchronize the pixel status
  dms_sync #(.WIDTH(18)) u_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({bist_fail_mask, bist_fail, bist_done, bist_running, configured, busy, swap_pending, bist_drop, stream_error}),
    .sync_out ({bist_fail_mask_seen, bist_fail_seen, bist_done_seen, bist_running_seen, configured_seen, busy_seen, swap_pending_seen, bist_drop_seen, stream_error_seen})
  );

  // Decode the address
  assign hit_mode = cfg_addr == ADDR_MODE;
  assign hit_width = cfg_addr == ADDR_WIDTH;
  assign hit_last_line = cfg_addr == ADDR_LAST_LINE;
  assign hit_apply = cfg_addr == ADDR_APPLY;
  assign hit_bist = cfg_addr == ADDR_BIST;
  assign hit_status = cfg_addr == ADDR_STATUS;
  assign hit_irq_enable = cfg_addr == ADDR_IRQ_ENABLE;
  assign hit_map = cfg_addr[11:8] == 4'h1;

  // Accept a host request
  // A request that is still high after its acknowledge is taken again only after it has been low for a cycle.
  // An access that needs the pixel domain waits while the pixel status is not yet read after a configuration
  // reset. When that status then shows that the pixel domain needs its set, the access is refused as the set starts,
  // so that it neither goes ahead of the set nor waits behind it.
  assign hold_bridge = needs_bridge & pix_ready & ~status_valid[1];
  assign refuse_settle = needs_bridge & queue_set & ~status_valid[2];
  assign host_access = cfg_req & armed & ~sending & ~waiting & (~start_automatic | refuse_settle) & ~hold_bridge;

  // Check the width
  assign width_valid = (cfg_wdata[2:0] == 3'd0) & (cfg_wdata[WIDTH_BITS-1:0] >= WIDTH_MIN)
                     & (cfg_wdata[WIDTH_BITS-1:0] <= WIDTH_MAX);

  // Sort local and pixel-domain accesses
  assign write_mode = host_access & cfg_we & hit_mode;
  assign write_width = host_access & cfg_we & hit_width & width_valid;
  assign write_last_line = host_access & cfg_we & hit_last_line;
  assign write_irq_enable = host_access & cfg_we & hit_irq_enable;
  assign bist_start_write = cfg_we & hit_bist & cfg_wdata[0];
  assign status_clear_pixel = cfg_we & hit_status & (cfg_wdata[2:1] != 2'd0);
  assign needs_bridge = hit_map | (cfg_we & hit_apply) | bist_start_write | status_clear_pixel;
  assign start_bridge = host_access & needs_bridge & pix_ready & ~refuse_settle;
  assign refused_local = (needs_bridge & (~pix_ready | refuse_settle)) | (cfg_we & hit_width & ~width_valid);
  assign local_done = host_access & ~start_bridge;

  // Pick the bridge operation
  always_comb begin
    if (hit_map) begin
      host_op = cfg_we ? OP_MAP_WRITE : OP_MAP_READ;
    end else if (hit_apply) begin
      host_op = OP_APPLY;
    end else if (hit_bist) begin
      host_op = OP_BIST_START;
    end else begin
      host_op = OP_CLEAR;
    end
  end

  // Mark the pixel status as read
  // The status synchronizer starts again with this domain's reset, so configured is known two edges after it. The
  // third bit marks the cycles after the first in which it is known.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 3'b000;
    end else begin
      status_valid <= {status_valid[1:0], 1'b1};
    end
  end

  assign pix_settled = pix_ready & status_valid[1];

  // Send the set after each pixel reset
  // The pixel domain comes out of reset with no settings, so the set is sent again once its release is seen. After
  // a configuration reset alone the pixel domain still reports its settings, and nothing is sent, unless the set
  // sent after a pixel reset was cut before its commit. The set starts in the cycle in which the need is seen,
  // ahead of any host access. The bridge is idle then: in the cycle before, either the pixel domain was seen in
  // reset, which ends any access, or the status was not yet read, which holds every access that needs the pixel
  // domain.
  assign queue_set = pix_settled & ~pix_settled_last & ~configured_seen;
  assign start_automatic = queue_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_settled_last <= 1'b0;
    end else begin
      pix_settled_last <= pix_settled;
    end
  end

  // Check that the set never meets an access in flight
  always_ff @(posedge clk) begin
    if (rst_n && start_automatic) begin
      set_with_bridge_idle : assert (!sending && !waiting);
    end
  end

  // Track the bridge access
  // A pixel reset seen during an access ends it with the error bit, since the bridge halves are cleared.
  assign bridge_lost = (sending | waiting) & ~pix_ready;
  assign bridge_done = waiting & rsp_valid & pix_ready;
  assign cmd_valid = sending & cmd_ready & pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      waiting <= 1'b0;
      automatic_apply <= 1'b0;
      armed <= 1'b1;
    end else begin
      sending <= start_automatic | start_bridge | (sending & ~cmd_valid & pix_ready);
      waiting <= cmd_valid | (waiting & ~rsp_valid & pix_ready);
      if (start_automatic | start_bridge) begin
        automatic_apply <= start_automatic;
      end
      if (host_access) begin
        armed <= 1'b0;
      end else if (!cfg_req) begin
        armed <= 1'b1;
      end
    end
  end

  // Build the command
  // The host holds its address and data until the acknowledge, so they are sent from the port.
  assign cmd_op = automatic_apply ? OP_APPLY : host_op;
  assign cmd_addr = cfg_addr[7:0];
  assign cmd_data = (automatic_apply | hit_apply) ? 32'({last_line, width, binned, bank}) : cfg_wdata;

  // Hold the settings
  dms_clock_gate u_mode_gate (
    .clk         (clk),
    .enable      (write_mode),
    .test_enable (scan_en),
    .gated_clk   (mode_gclk)
  );

  always_ff @(posedge mode_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      binned <= 1'b0;
    end else begin
      bank <= cfg_wdata[0];
      binned <= cfg_wdata[1];
    end
  end

  dms_clock_gate u_width_gate (
    .clk         (clk),
    .enable      (write_width),
    .test_enable (scan_en),
    .gated_clk   (width_gclk)
  );

  always_ff @(posedge width_gclk or negedge rst_n) begin
    if (!rst_n) begin
      width <= WIDTH_MAX;
    end else begin
      width <= cfg_wdata[WIDTH_BITS-1:0];
    end
  end

  dms_clock_gate u_last_line_gate (
    .clk         (clk),
    .enable      (write_last_line),
    .test_enable (scan_en),
    .gated_clk   (last_line_gclk)
  );

  always_ff @(posedge last_line_gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_line <= LAST_LINE_RESET;
    end else begin
      last_line <= cfg_wdata[LAST_LINE_BITS-1:0];
    end
  end

  // Finish the host access
  assign host_done = local_done | ((bridge_lost | bridge_done) & ~automatic_apply);
  assign host_failed = (local_done & refused_local) | (bridge_lost & ~automatic_apply) | (bridge_done & ~automatic_apply & rsp_error);
  assign clear_error = host_done & cfg_we & hit_status & cfg_wdata[0];

  // Keep the sticky error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (host_failed) begin
      error <= 1'b1;
    end else if (clear_error) begin
      error <= 1'b0;
    end
  end

  // Keep the end of a BIST run
  // The run's done level rises once at its end. A clear that meets a new end leaves the bit set.
  assign clear_bist_end = host_done & ~host_failed & cfg_we & hit_status & cfg_wdata[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_last <= 1'b0;
      bist_end <= 1'b0;
    end else begin
      bist_done_last <= bist_done_seen;
      if (bist_done_seen & ~bist_done_last) begin
        bist_end <= 1'b1;
      end else if (clear_bist_end) begin
        bist_end <= 1'b0;
      end
    end
  end

  // Keep the idle report
  // Busy, as read, falling while configured reads 1 sets the bit one cycle later. Configured rises one pixel
  // clock before busy falls at a commit and passes the same synchronizer, so the fall that follows a pixel
  // reset before its automatic set is committed is not reported. A clear that meets a new fall leaves the
  // bit set. Writing bit 8 of STATUS needs no pixel domain, as with bits 0 and 7.
  assign clear_idle = host_done & ~host_failed & cfg_we & hit_status & cfg_wdata[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_last <= 1'b0;
      idle <= 1'b0;
    end else begin
      busy_last <= busy_seen;
      if (busy_last & ~busy_seen & configured_seen) begin
        idle <= 1'b1;
      end else if (clear_idle) begin
        idle <= 1'b0;
      end
    end
  end

  // Hold the interrupt enables
  // One bit for each cause, in the cause's STATUS position: 0, 1, 2, 7 and 8.
  dms_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (write_irq_enable),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_gclk)
  );

  always_ff @(posedge irq_enable_gclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 5'd0;
    end else begin
      irq_enable <= {cfg_wdata[8:7], cfg_wdata[2:0]};
    end
  end

  // Drive the interrupt
  // A level from a flop: high while a cause is pending and enabled, one cycle after both hold.
  assign irq_cause = {idle, bist_end, bist_drop_seen, stream_error_seen, error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= |(irq_cause & irq_enable);
    end
  end

  // Assemble the read words
  assign bist_word = {6'd0, bist_fail_mask_seen, 13'd0, bist_fail_seen, bist_done_seen, bist_running_seen};
  assign status_word = {23'd0, idle, bist_end, configured_seen, busy_seen, ~pix_ready, swap_pending_seen, bist_drop_seen, stream_error_seen, error};

  always_comb begin
    case (cfg_addr)
      ADDR_ID: local_rdata = {ID_UPPER, revision};
      ADDR_MODE: local_rdata = {30'd0, binned, bank};
      ADDR_WIDTH: local_rdata = 32'(width);
      ADDR_LAST_LINE: local_rdata = 32'(last_line);
      ADDR_BIST: local_rdata = bist_word;
      ADDR_STATUS: local_rdata = status_word;
      ADDR_IRQ_ENABLE: local_rdata = {23'd0, irq_enable[4:3], 4'd0, irq_enable[2:0]};
      default: local_rdata = 32'd0;
    endcase
  end

  // Select the read data
  always_comb begin
    if (host_failed | cfg_we) begin
      next_rdata = 32'd0;
    end else if (bridge_done) begin
      next_rdata = rsp_rdata;
    end else begin
      next_rdata = local_rdata;
    end
  end

  // Drive the acknowledge
  // Read data returns to 0 in the cycle after the acknowledge, so the gate opens for that cycle too.
  dms_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (host_done | cfg_ack),
    .test_enable (scan_en),
    .gated_clk   (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (host_done) begin
      cfg_rdata <= next_rdata;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= host_done;
    end
  end

endmodule
