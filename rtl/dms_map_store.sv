// Map store

module dms_map_store #(
  parameter int LINE_WORDS = 512,
  localparam int WORD_BITS = $clog2(LINE_WORDS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        active_bank,
  input  logic        tag_request,
  input  logic        tag_bank,
  input  logic [7:0]  tag_address,
  input  logic        map_req,
  input  logic        map_we,
  input  logic [7:0]  map_addr,
  input  logic [31:0] map_wdata,
  output logic        map_done,
  output logic [31:0] map_rdata,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [WORD_BITS-1:0] bist_addr,
  input  logic        bist_wdata_bit,
  output logic [63:0] map_rdata_bank
);

  logic        host_bank;
  logic        bist_access;
  logic        din_clk;
  logic [31:0] din_q;
  logic [1:0]  macro_men;
  logic [1:0]  ren_q;
  logic [1:0]  wen_q;
  logic [7:0]  address_q [2];
  logic [31:0] read_data [2];
  logic [2:0]  host_pipe;
  logic [2:0]  host_bank_pipe;

  // Send the host to the inactive bank
  assign host_bank = ~active_bank;

  // Keep BIST within the map depth
  // Every address bit above the map's eight must be 0, so that deeper line addresses never fold onto map words.
  assign bist_access = bist_sel & bist_men & ~|bist_addr[WORD_BITS-1:8];

  // Register requests per bank
  // The tagger reads the active bank or, for a commit, the pending bank. The host never meets it there, because a
  // map access while a swap is pending is refused before it reaches this store.
  for (genvar b = 0; b < 2; b++) begin : g_bank

    logic       tag_hit;
    logic       host_hit;
    logic       read_next;
    logic       write_next;
    logic [7:0] address_next;
    logic       request_enable;
    logic       request_clk;
    logic       bank_ren_q;
    logic       bank_wen_q;
    logic [7:0] bank_address_q;

    assign tag_hit = tag_request & (tag_bank == b[0]);
    assign host_hit = map_req & (host_bank == b[0]);

    always_comb begin
      if (bist_sel) begin
        read_next = bist_access & ~bist_wen;
        write_next = bist_access & bist_wen;
        address_next = bist_addr[7:0];
      end else if (tag_hit) begin
        read_next = 1'b1;
        write_next = 1'b0;
        address_next = tag_address;
      end else begin
        read_next = host_hit & ~map_we;
        write_next = host_hit & map_we;
        address_next = map_addr;
      end
    end

    // Open for a request, to clear the last one, and during reset
    assign request_enable = bist_sel | tag_hit | host_hit | bank_ren_q | bank_wen_q | ~quiesce_n;

    dms_clock_gate u_request_gate (
      .clk(clk),
      .enable(request_enable),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    // These registers have no reset. They clear while quiesce_n is low so that no macro is enabled after a reset.
    always_ff @(posedge request_clk) begin
      bank_ren_q <= read_next & quiesce_n;
      bank_wen_q <= write_next & quiesce_n;
      bank_address_q <= address_next;
    end

    assign ren_q[b] = bank_ren_q;
    assign wen_q[b] = bank_wen_q;
    assign address_q[b] = bank_address_q;

    // Check the tagger and the host never meet
    always_ff @(posedge clk) begin
      if (quiesce_n && tag_hit && !bist_sel) begin
        tagger_host_apart : assert (!host_hit);
      end
    end

  end

  // Share the write data between the banks
  dms_clock_gate u_din_gate (
    .clk(clk),
    .enable(bist_sel | (map_req & map_we)),
    .test_enable(scan_en),
    .gated_clk(din_clk)
  );

  always_ff @(posedge din_clk) begin
    din_q <= bist_sel ? {32{bist_wdata_bit}} : map_wdata;
  end

  // Enable a macro only for a request
  assign macro_men = (ren_q | wen_q) & {2{quiesce_n}};

  // Map banks
  dms_sram_256x32 u_map0 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .men(macro_men[0]),
    .wen(wen_q[0]),
    .ren(ren_q[0]),
    .addr(address_q[0]),
    .din(din_q),
    .rdata(read_data[0])
  );

  dms_sram_256x32 u_map1 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .men(macro_men[1]),
    .wen(wen_q[1]),
    .ren(ren_q[1]),
    .addr(address_q[1]),
    .din(din_q),
    .rdata(read_data[1])
  );

  assign map_rdata_bank = {read_data[1], read_data[0]};

  // Answer the host three clocks after its request
  // A request that BIST keeps from the macros is still answered, so the bridge never waits for ever.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pipe <= '0;
      host_bank_pipe <= '0;
    end else begin
      host_pipe <= {host_pipe[1:0], map_req};
      host_bank_pipe <= {host_bank_pipe[1:0], host_bank};
    end
  end

  assign map_done = host_pipe[2];
  assign map_rdata = host_bank_pipe[2] ? read_data[1] : read_data[0];

endmodule
