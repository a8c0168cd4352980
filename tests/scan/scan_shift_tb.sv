// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int HEADER_BITS = 64;

  logic        clk_pix = 1'b0;
  logic        clk_cfg = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [71:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;

  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int early [CHAINS];
  bit pattern [CHAINS][$];

  // Shift both clocks together
  always #(PERIOD_NS / 2) begin
    clk_pix = ~clk_pix;
    clk_cfg = clk_pix;
  end

  // Hold resets released and the inputs quiet
  `DMS_TOP dut (
    .clk_pix(clk_pix),
    .rst_pix_n(1'b1),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(1'b1),
    .s_axis_tdata(24'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Fill each chain's pattern
  // An alternating run and a walking one lead, and a pseudo-random tail as long as the chain follows,
  // seeded by the chain's number so that swapped chains differ.
  function automatic void fill_pattern(int chain);
    bit [15:0] state;
    state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    pattern[chain] = {};
    for (int k = 0; k < length[chain] + HEADER_BITS; k++) begin
      if (k < 32) begin
        pattern[chain].push_back(k[0]);
      end else if (k < HEADER_BITS) begin
        pattern[chain].push_back(k == 40);
      end else begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain].push_back(state[0]);
      end
    end
  endfunction

  initial begin
    int cycles;
    bit failed;

    // Read the traced chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      early[chain] = 0;
      fill_pattern(chain);
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      cycles = cycles > 2 * length[chain] + HEADER_BITS ? cycles : 2 * length[chain] + HEADER_BITS;
    $display("scan shift: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);

    // Compare what left each chain, then present the next bit before the rising edge
    // Flops start unknown and nothing resets them in scan mode, so scan_out stays unknown until the first
    // pattern bit arrives, after exactly the chain's length.
    for (int edges = 0; edges < cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int k;
        k = edges - length[chain];
        if (k < 0) begin
          if (!$isunknown(scan_out[chain]))
            early[chain]++;
        end else if (k < pattern[chain].size()) begin
          if (scan_out[chain] !== (pattern[chain][k] ^ invert[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = k;
              $display("scan shift: chain %0d bit %0d expected %b, got %b after %0d shifts", chain, k,
                       pattern[chain][k] ^ invert[chain], scan_out[chain], edges);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = edges < pattern[chain].size() ? pattern[chain][edges] : 1'b0;
      end
      if (edges % 500 == 0)
        $display("scan shift: %0d of %0d shifts", edges, cycles);
      @(negedge clk_pix);
    end

    // Report each chain
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && early[chain] == 0) begin
        $display("chain %0d: length %0d, %0d bits checked, PASS", chain, length[chain],
                 length[chain] + HEADER_BITS);
      end else begin
        $display("chain %0d: length %0d, %0d bits checked, FAIL (%0d wrong, first at bit %0d, %0d known early)",
                 chain, length[chain], length[chain] + HEADER_BITS, errors[chain], first_error[chain],
                 early[chain]);
        failed = 1'b1;
      end
    end
    if (failed)
      $error("scan shift failed");
    else
      $display("scan shift: PASS");
    $finish;
  end

endmodule
