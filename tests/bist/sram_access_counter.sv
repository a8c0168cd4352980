// Memory access counter

`timescale 1ns/1ps

module sram_access_counter #(
  parameter int WORDS = 512,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input logic                    clk,
  input logic                    men,
  input logic                    wen,
  input logic                    ren,
  input logic [ADDRESS_BITS-1:0] addr
);

  int index;
  bit written [WORDS];
  bit read [WORDS];

  // Enter this memory under its own name
  initial begin
    string name;
    name = $sformatf("%m");
    index = bist_pkg::enter(name.substr(0, name.len() - 10), WORDS);
  end

  // Count at mid cycle the access that the memory takes at the next rising edge, and the words that it reaches
  always @(negedge clk) begin
    if (bist_pkg::counting && men === 1'b1 && wen === 1'b1) begin
      bist_pkg::writes[index]++;
      if (!$isunknown(addr) && !written[addr]) begin
        written[addr] = 1'b1;
        bist_pkg::words_written[index]++;
      end
      if (addr === ADDRESS_BITS'(WORDS - 1))
        bist_pkg::last_written[index] = 1'b1;
    end else if (bist_pkg::counting && men === 1'b1 && ren === 1'b1) begin
      bist_pkg::reads[index]++;
      if (!$isunknown(addr) && !read[addr]) begin
        read[addr] = 1'b1;
        bist_pkg::words_read[index]++;
      end
      if (addr === ADDRESS_BITS'(WORDS - 1))
        bist_pkg::last_read[index] = 1'b1;
    end
  end

endmodule
