// Four-state reset bench

`timescale 1ns/1ps

module xcheck_tb;

  // The pixel clock's period comes from design.json through +period_ns, as in every run of the bench
  real         pix_period_ns;
  // ID's value comes from make through +id_value, whose revision byte make gives (ID_REVISION)
  logic [31:0] id_value;
  // The level comes from the defines of its design description and its line memory from its settings
  localparam int RESET_WIDTH = `DMS_RESET_WIDTH;
  localparam int RESET_LAST_LINE = `DMS_RESET_LAST_LINE;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_NS = 320.0;
  localparam real RESET_FALL_NS = 1.0;
  localparam int IDLE_CYCLES = 300;
  localparam int MEMORIES = 10;

  logic        clk_pix = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_cfg_n = 1'b1;
  logic [23:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [71:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 'x;
  logic [11:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic [7:0]  scan_out;
  int          cfg_cycle;
  int          failures;
  bit          irq_low;
  int          irq_high_seen;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period_ns) || pix_period_ns <= 0.0)
      $fatal(1, "no +period_ns given for the pixel clock");
    if (!$value$plusargs("id_value=%h", id_value))
      $fatal(1, "no +id_value given for the ID register");
    forever #(pix_period_ns / 2) clk_pix = ~clk_pix;
  end
  always #(CFG_PERIOD_NS / 2) clk_cfg = ~clk_cfg;

  // Idle data inputs stay unknown
  `DMS_TOP dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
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

  // Watch every memory's enables
  bind `DMS_LINE_MACRO sram_pin_probe u_pin_probe (
    .clk(A_CLK),
    .men(A_MEN),
    .wen(A_WEN),
    .ren(A_REN)
  );

  bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_pin_probe u_pin_probe (
    .clk(A_CLK),
    .men(A_MEN),
    .wen(A_WEN),
    .ren(A_REN)
  );

  // Check the stream outputs each pixel cycle
  always @(negedge clk_pix) begin
    if (xcheck_pkg::checking)
      xcheck_pkg::pixel_cycle++;
    xcheck_pkg::record("m_axis_tvalid", m_axis_tvalid, "stream output");
    xcheck_pkg::record("m_axis_tuser", m_axis_tuser, "stream output");
    xcheck_pkg::record("m_axis_tlast", m_axis_tlast, "stream output");
  end

  // Check the acknowledge and the interrupt each register cycle
  always @(negedge clk_cfg) begin
    if (xcheck_pkg::checking)
      cfg_cycle++;
    xcheck_pkg::record("cfg_ack", cfg_ack, "register port");
    xcheck_pkg::record("cfg_irq", cfg_irq, "register port");
    check_irq_low("");
  end

  // Require cfg_irq low from the fall of rst_cfg_n until an enable is written
  // The check runs before the resets are released too, because the interrupt must be low at once.
  function automatic void check_irq_low(string moment);
    if (!irq_low || cfg_irq === 1'b0)
      return;
    if (irq_high_seen == 0 || moment != "")
      $display("x check: cfg_irq is %b %s at %0t, expected 0 from the fall of rst_cfg_n", cfg_irq,
               moment == "" ? "at a clk_cfg falling edge" : moment, $time);
    irq_high_seen++;
  endfunction

  // Pull rst_cfg_n low between clk_cfg edges and look at cfg_irq right after the fall
  task automatic fall_rst_cfg_n();
    @(negedge clk_cfg);
    #(CFG_PERIOD_NS / 4);
    rst_cfg_n = 1'b0;
    irq_low = 1'b1;
    #(CFG_PERIOD_NS / 20);
    check_irq_low($sformatf("%0.1f ns after the fall of rst_cfg_n", CFG_PERIOD_NS / 20));
  endtask

  // Write one register
  task automatic write_register(logic [11:0] address, logic [31:0] data, string name);
    int cycles;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 400);
    if (cfg_ack !== 1'b1) begin
      $display("x check: no acknowledge for the write of %s", name);
      failures++;
    end else begin
      $display("x check: %s written with %h after %0d cycles", name, data, cycles);
    end
    cfg_req = 1'b0;
    cfg_we = 'x;
    cfg_addr = 'x;
    cfg_wdata = 'x;
  endtask

  // Read one register and compare the masked data
  task automatic read_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    int cycles;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = address;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 400);
    if (cfg_ack !== 1'b1) begin
      $display("x check: no acknowledge for the read of %s", name);
      failures++;
    end else if ($isunknown(cfg_rdata) || (cfg_rdata & mask) !== expected) begin
      $display("x check: %s reads %h, expected %h under mask %h", name, cfg_rdata, expected, mask);
      failures++;
    end else begin
      $display("x check: %s reads %h after %0d cycles", name, cfg_rdata, cycles);
    end
    cfg_req = 1'b0;
    cfg_we = 'x;
    cfg_addr = 'x;
  endtask

  initial begin
    // Hold both resets for the minimum length with both clocks running
    // rst_cfg_n falls just after time 0, before the first clock edge, so that cfg_irq is seen to go low at the
    // fall itself and not only at a clock edge.
    $display("x check: both resets low for %0.0f ns from an unknown state", RESET_NS);
    #(RESET_FALL_NS);
    rst_cfg_n = 1'b0;
    irq_low = 1'b1;
    #(RESET_FALL_NS);
    check_irq_low($sformatf("%0.1f ns after the fall of rst_cfg_n", RESET_FALL_NS));
    #(RESET_NS - RESET_FALL_NS);
    rst_pix_n = 1'b1;
    rst_cfg_n = 1'b1;
    xcheck_pkg::checking = 1'b1;
    $display("x check: resets released, checking every cycle");
    if (xcheck_pkg::probes != MEMORIES) begin
      $display("x check: %0d memory probes, expected %0d", xcheck_pkg::probes, MEMORIES);
      failures++;
    end

    // Stay idle
    repeat (IDLE_CYCLES) @(negedge clk_pix);
    $display("x check: %0d idle clk_pix cycles, %0d unknown values so far", IDLE_CYCLES, xcheck_pkg::unknowns);

    // Read the identity, the status, the BIST register and the interrupt enables
    read_register(12'h000, 32'hFFFF_FFFF, id_value, "ID");
    read_register(12'h006, 32'h0000_00D1, 32'h0000_0040, "STATUS");
    read_register(12'h005, 32'h03FF_0007, 32'h0000_0000, "BIST");
    read_register(12'h007, 32'h0000_0087, 32'h0000_0000, "IRQ_ENABLE");
    read_register(12'h002, 32'hFFFF_FFFF, 32'(RESET_WIDTH), "WIDTH");
    read_register(12'h003, 32'hFFFF_FFFF, 32'(RESET_LAST_LINE), "LAST_LINE");

    // Raise cfg_irq by a refused WIDTH write with its cause enabled
    write_register(12'h007, 32'h0000_0001, "IRQ_ENABLE");
    irq_low = 1'b0;
    write_register(12'h002, 32'h0000_0005, "WIDTH");
    repeat (3) @(negedge clk_cfg);
    if (cfg_irq !== 1'b1) begin
      $display("x check: cfg_irq is %b after a refused access with its cause enabled, expected 1", cfg_irq);
      failures++;
    end else begin
      $display("x check: cfg_irq is 1 with STATUS.error pending and enabled");
    end

    // Reset the configuration domain alone while cfg_irq is high
    fall_rst_cfg_n();
    $display("x check: rst_cfg_n low for %0.0f ns with cfg_irq pending", RESET_NS);
    #(RESET_NS);
    rst_cfg_n = 1'b1;
    repeat (4) @(negedge clk_cfg);
    read_register(12'h007, 32'h0000_0087, 32'h0000_0000, "IRQ_ENABLE after rst_cfg_n");
    read_register(12'h006, 32'h0000_0081, 32'h0000_0000, "STATUS after rst_cfg_n");
    read_register(12'h000, 32'hFFFF_FFFF, id_value, "ID after rst_cfg_n");

    // Stay idle again
    repeat (IDLE_CYCLES) @(negedge clk_pix);

    // Report
    $display("x check: %0d clk_pix and %0d clk_cfg cycles checked, %0d unknown values", xcheck_pkg::pixel_cycle,
             cfg_cycle, xcheck_pkg::unknowns);
    if (xcheck_pkg::unknowns != 0)
      $display("x check: first unknown value on %s in clk_pix cycle %0d", xcheck_pkg::first_signal,
               xcheck_pkg::first_cycle);
    if (irq_high_seen != 0)
      $display("x check: cfg_irq was not 0 in %0d samples where it must be low", irq_high_seen);
    if (xcheck_pkg::unknowns != 0 || failures != 0 || irq_high_seen != 0 || xcheck_pkg::pixel_cycle < 2 * IDLE_CYCLES)
      $error("x check failed");
    else
      $display("x check: PASS");
    $finish;
  end

endmodule
