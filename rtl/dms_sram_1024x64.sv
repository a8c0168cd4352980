// Line memory macro

module dms_sram_1024x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata
);

  logic        macro_men;
  logic        delay_high;
  logic        mask_high;
  logic        bist_low;
  logic [63:0] macro_dout;
  logic        read_pending;
  logic        read_clk;

  // Tie off delay, mask and BIST pins
  sg13g2_tiehi u_tie_delay (
    .L_HI(delay_high)
  );

  sg13g2_tiehi u_tie_mask (
    .L_HI(mask_high)
  );

  sg13g2_tielo u_tie_bist (
    .L_LO(bist_low)
  );

  // Hold the macro off in scan
  assign macro_men = men & ~scan_mode;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(delay_high),
    .A_DOUT(macro_dout),
    .A_BM({64{mask_high}}),
    .A_BIST_CLK(bist_low),
    .A_BIST_EN(bist_low),
    .A_BIST_MEN(bist_low),
    .A_BIST_WEN(bist_low),
    .A_BIST_REN(bist_low),
    .A_BIST_ADDR({10{bist_low}}),
    .A_BIST_DIN({64{bist_low}}),
    .A_BIST_BM({64{bist_low}})
  );

  // Mark the cycle after a read
  always_ff @(posedge clk) begin
    read_pending <= macro_men & ren;
  end

  dms_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // Capture read data at the pins
  // The data arrives late in the cycle, so it goes into this register with no logic in between.
  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

  // Check enable against access
  always_ff @(posedge clk) begin
    if (macro_men) begin
      enable_with_access : assert (wen || ren);
    end
  end

endmodule
