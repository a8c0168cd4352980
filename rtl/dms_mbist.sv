// Memory BIST

module dms_mbist #(
  parameter int LINE_WORDS = 512,
  localparam int WORD_BITS = $clog2(LINE_WORDS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_start,
  output logic         bist_sel,
  output logic         bist_men,
  output logic         bist_wen,
  output logic [WORD_BITS-1:0] bist_addr,
  output logic         bist_wdata_bit,
  input  logic [511:0] line_rdata,
  input  logic [63:0]  map_rdata_bank,
  output logic         bist_first_word,
  output logic         bist_running,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [9:0]   bist_fail_mask
);

  localparam logic [WORD_BITS-1:0] LAST_ADDRESS = WORD_BITS'(LINE_WORDS - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        bist_gclk;
  logic        start;
  logic        running;
  logic        issuing;
  logic        done;
  logic [2:0]  element;
  logic        step;
  logic [WORD_BITS-1:0] address;
  logic        single_op;
  logic        descending;
  logic        next_descending;
  logic        op_write;
  logic        read_value;
  logic        write_value;
  logic        last_op;
  logic        last_address;
  logic        issue_read;
  logic [3:0]  read_pipe;
  logic [2:0]  expect_pipe;
  logic [2:0]  map_pipe;
  logic [2:0]  first_pipe;
  logic [9:0]  mismatch_now;
  logic [9:0]  mismatch;
  logic [9:0]  fail_mask;
  logic        fail;
  logic        drained;

  // Clock the BIST only while it runs
  assign start = bist_start & ~running;

  dms_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (running | start),
    .test_enable (scan_en),
    .gated_clk   (bist_gclk)
  );

  // Decode the March C- element
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  assign single_op = (element == 3'd0) | (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign op_write = (element == 3'd0) | (~single_op & step);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign last_op = single_op | step;
  assign last_address = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign issue_read = issuing & ~op_write;

  // Step through addresses and elements
  always_ff @(posedge bist_gclk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      address <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      element <= 3'd0;
      step <= 1'b0;
      address <= '0;
    end else if (issuing) begin
      if (!last_op) begin
        step <= 1'b1;
      end else if (!last_address) begin
        step <= 1'b0;
        address <= descending ? address - WORD_BITS'(1) : address + WORD_BITS'(1);
      end else if (element != LAST_ELEMENT) begin
        step <= 1'b0;
        element <= element + 3'd1;
        address <= next_descending ? LAST_ADDRESS : '0;
      end else begin
        issuing <= 1'b0;
      end
    end
  end

  // Drive the store requests
  // The stores go back to their own requests in the run's last cycle, in which the march has drained, so a start of
  // frame at the edge at which running falls reaches the map store.
  assign bist_sel = running & ~drained;
  assign bist_men = issuing;
  assign bist_wen = issuing & op_write;
  assign bist_addr = address;
  assign bist_wdata_bit = write_value;

  // Follow each read to its read register
  // Read data is in the stores' read registers three cycles after the request, and the comparison is registered
  // beside them before it is gathered into the fail mask.
  always_ff @(posedge bist_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 4'd0;
      expect_pipe <= 3'd0;
      map_pipe <= 3'd0;
      first_pipe <= 3'd0;
    end else if (start) begin
      read_pipe <= 4'd0;
      expect_pipe <= 3'd0;
      map_pipe <= 3'd0;
      first_pipe <= 3'd0;
    end else begin
      read_pipe <= {read_pipe[2:0], issue_read};
      expect_pipe <= {expect_pipe[1:0], read_value};
      // Mark reads that reach a map, below address 256
      map_pipe <= {map_pipe[1:0], ~|address[WORD_BITS-1:8]};
      // Mark the last element's read of address 0, which gives the tagger its first word
      first_pipe <= {first_pipe[1:0], issue_read & (element == LAST_ELEMENT) & (address == '0)};
    end
  end

  assign bist_first_word = first_pipe[2];

  // Compare each macro
  for (genvar k = 0; k < 8; k++) begin : g_line_compare
    assign mismatch_now[k] = expect_pipe[2] ? ~&line_rdata[64*k +: 64] : |line_rdata[64*k +: 64];
  end

  for (genvar b = 0; b < 2; b++) begin : g_map_compare
    assign mismatch_now[8+b] = map_pipe[2] & (expect_pipe[2] ? ~&map_rdata_bank[32*b +: 32] : |map_rdata_bank[32*b +: 32]);
  end

  // Gather the fail mask
  assign drained = ~issuing & (read_pipe == 4'd0);

  always_ff @(posedge bist_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 10'd0;
      fail_mask <= 10'd0;
      fail <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      mismatch <= 10'd0;
      fail_mask <= 10'd0;
      fail <= 1'b0;
      running <= 1'b1;
      done <= 1'b0;
    end else begin
      mismatch <= read_pipe[2] ? mismatch_now : 10'd0;
      fail_mask <= fail_mask | mismatch;
      fail <= fail | (|mismatch);
      running <= ~drained;
      done <= drained;
    end
  end

  assign bist_running = running;
  assign bist_done = done;
  // Give the fail summary its own flop, so that it crosses to clk_cfg as one signal and not as an OR of ten
  assign bist_fail = fail;
  assign bist_fail_mask = fail_mask;

endmodule
