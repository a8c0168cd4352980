// Memory BIST bench

`timescale 1ns/1ps

module bist_tb;

  // The pixel clock's period comes from design.json through +period_ns, as in every run of the bench
  real         pix_period_ns;
  // ID's value comes from make through +id_value, whose revision byte make gives (ID_REVISION)
  logic [31:0] id_value;
  // The level comes from the defines of its design description and its line memory from its settings
  localparam int LINE_WORDS = `DMS_LINE_WORDS;
  localparam int BIST_CLOCKS = `DMS_BIST_CLOCKS;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_NS = 320.0;
  localparam int MEMORIES = 10;
  localparam int MARCH_STEPS = 10;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BIST = 12'h005;
  localparam logic [11:0] ADDR_STATUS = 12'h006;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h007;

  logic        clk_pix = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [71:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic [7:0]  scan_out;
  int          pixel_cycle;
  int          failures;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period_ns) || pix_period_ns <= 0.0)
      $fatal(1, "no +period_ns given for the pixel clock");
    if (!$value$plusargs("id_value=%h", id_value))
      $fatal(1, "no +id_value given for the ID register");
    forever #(pix_period_ns / 2) clk_pix = ~clk_pix;
  end
  always #(CFG_PERIOD_NS / 2) clk_cfg = ~clk_cfg;
  always @(posedge clk_pix) pixel_cycle++;

  `DMS_TOP dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_tdata(24'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Count every memory's accesses
  bind `DMS_LINE_MACRO sram_access_counter #(.WORDS(`DMS_LINE_WORDS)) u_access (
    .clk(A_CLK),
    .men(A_MEN),
    .wen(A_WEN),
    .ren(A_REN),
    .addr(A_ADDR)
  );

  bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_access_counter #(.WORDS(256)) u_access (
    .clk(A_CLK),
    .men(A_MEN),
    .wen(A_WEN),
    .ren(A_REN),
    .addr(A_ADDR)
  );

  // Stop a run that hangs
  initial begin
    #1ms;
    $error("bist check: no end after 1 ms");
    $finish;
  end

  // Access one register and return its read data
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 400);
    read_data = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      $display("bist check: no acknowledge for address %h", address);
      failures++;
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    @(negedge clk_cfg);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] bist;
    logic        irq_after_clear;
    int start_cycle;
    int done_cycle;
    bit running_seen;

    // Reset both domains for the minimum length
    #(RESET_NS);
    rst_pix_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("bist check: resets released at %0t", $time);

    // Wait for the first commit
    access(1'b0, ADDR_ID, '0, data);
    if (data !== id_value) begin
      $display("bist check: ID reads %h", data);
      failures++;
    end
    repeat (200) begin
      access(1'b0, ADDR_STATUS, '0, data);
      if (data[6] === 1'b1 && data[4] === 1'b0)
        break;
    end
    $display("bist check: STATUS %h, pixel domain configured", data);
    access(1'b0, ADDR_BIST, '0, bist);
    if (bist[2:0] !== 3'b000) begin
      $display("bist check: BIST reads %h before the start", bist);
      failures++;
    end

    // Enable the interrupt for the end of the run
    access(1'b1, ADDR_IRQ_ENABLE, 32'h80, data);
    access(1'b0, ADDR_IRQ_ENABLE, '0, data);
    if (data !== 32'h80 || cfg_irq !== 1'b0) begin
      $display("bist check: IRQ_ENABLE reads %h and cfg_irq is %b before the start, expected 00000080 and 0", data,
               cfg_irq);
      failures++;
    end

    // Start the BIST
    bist_pkg::counting = 1'b1;
    start_cycle = pixel_cycle;
    access(1'b1, ADDR_BIST, 32'h1, data);
    access(1'b0, ADDR_STATUS, '0, data);
    if (data[0] !== 1'b0) begin
      $display("bist check: start refused, STATUS %h", data);
      failures++;
    end
    $display("bist check: BIST started in clk_pix cycle %0d", start_cycle);

    // Poll until done
    running_seen = 1'b0;
    done_cycle = -1;
    for (int poll = 0; poll < 2000; poll++) begin
      access(1'b0, ADDR_BIST, '0, bist);
      running_seen |= bist[0] === 1'b1;
      if (bist[1] === 1'b1) begin
        done_cycle = pixel_cycle;
        break;
      end
      if (cfg_irq !== 1'b0) begin
        $display("bist check: cfg_irq is %b while BIST reads %h", cfg_irq, bist);
        failures++;
      end
      if (poll % 10 == 0)
        $display("bist check: BIST %h after %0d clk_pix cycles", bist, pixel_cycle - start_cycle);
      repeat (50) @(negedge clk_cfg);
    end
    bist_pkg::counting = 1'b0;

    // Check the result and that the march ran
    $display("bist check: BIST reads %h, done after %0d clk_pix cycles", bist, done_cycle - start_cycle);
    if (done_cycle < 0) begin
      $display("bist check: BIST never done");
      failures++;
    end else if (bist[0] !== 1'b0 || bist[2] !== 1'b0 || bist[25:16] !== 10'd0) begin
      $display("bist check: running %b, fail %b, fail mask %b", bist[0], bist[2], bist[25:16]);
      failures++;
    end
    if (!running_seen) begin
      $display("bist check: BIST never seen running");
      failures++;
    end
    if (done_cycle >= 0 && done_cycle - start_cycle < MARCH_STEPS * LINE_WORDS) begin
      $display("bist check: done sooner than %0d accesses", MARCH_STEPS * LINE_WORDS);
      failures++;
    end
    if (BIST_CLOCKS != MARCH_STEPS * LINE_WORDS + 5) begin
      $display("bist check: the level gives a BIST of %0d clocks, not %0d", BIST_CLOCKS, MARCH_STEPS * LINE_WORDS + 5);
      failures++;
    end

    // The end of the run raises cfg_irq, and clearing STATUS.bist_end lowers it
    // cfg_irq rises two clk_cfg cycles after done reads 1, which is by the time the poll returns. One more cycle
    // is allowed because the read data may be the value after the acknowledge edge.
    if (cfg_irq !== 1'b1)
      @(negedge clk_cfg);
    if (cfg_irq !== 1'b1) begin
      $display("bist check: cfg_irq is %b after the end with bist_end enabled, expected 1", cfg_irq);
      failures++;
    end
    access(1'b0, ADDR_STATUS, '0, data);
    $display("bist check: STATUS %h, cfg_irq %b after the end", data, cfg_irq);
    if (data[7] !== 1'b1) begin
      $display("bist check: STATUS reads %h after the end, expected bist_end (bit 7) set", data);
      failures++;
    end
    access(1'b1, ADDR_STATUS, 32'h80, data);
    irq_after_clear = cfg_irq;
    access(1'b0, ADDR_STATUS, '0, data);
    $display("bist check: STATUS %h, cfg_irq %b after clearing bist_end", data, irq_after_clear);
    if (data[7] !== 1'b0 || data[0] !== 1'b0 || irq_after_clear !== 1'b0) begin
      $display("bist check: STATUS.bist_end %b, STATUS.error %b and cfg_irq %b after the clear, expected 0, 0 and 0",
               data[7], data[0], irq_after_clear);
      failures++;
    end

    // Every memory took each march step at each word, its last word included
    // Line memories count LINE_WORDS words (1,023 is the last in the derivative), and map memories 256.
    if (bist_pkg::names.size() != MEMORIES) begin
      $display("bist check: %0d memories counted, expected %0d", bist_pkg::names.size(), MEMORIES);
      failures++;
    end
    foreach (bist_pkg::names[m]) begin
      bit enough;
      bit every_word;
      enough = bist_pkg::writes[m] >= 5 * bist_pkg::words[m] && bist_pkg::reads[m] >= 5 * bist_pkg::words[m];
      every_word = bist_pkg::words_written[m] == bist_pkg::words[m] && bist_pkg::words_read[m] == bist_pkg::words[m]
                   && bist_pkg::last_written[m] && bist_pkg::last_read[m];
      $display("bist check: %s took %0d writes and %0d reads%s, at %0d and %0d of %0d words, last word %0d %s%s",
               bist_pkg::names[m], bist_pkg::writes[m], bist_pkg::reads[m], enough ? "" : " (too few)",
               bist_pkg::words_written[m], bist_pkg::words_read[m], bist_pkg::words[m], bist_pkg::words[m] - 1,
               (bist_pkg::last_written[m] && bist_pkg::last_read[m]) ? "written and read" : "missed",
               every_word ? "" : ", words missed");
      if (!enough || !every_word)
        failures++;
    end

    if (failures != 0)
      $error("bist check failed");
    else
      $display("bist check: PASS");
    $finish;
  end

endmodule
