// Level synchronizer

module dms_sync #(
  parameter int WIDTH = 1,
  parameter bit CLEARED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  // Sample, then settle
  if (CLEARED) begin : g_cleared

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= '0;
        stable <= '0;
      end else begin
        meta <= async_in;
        stable <= meta;
      end
    end

  end else begin : g_free

    // verilator lint_off UNUSEDSIGNAL
    logic unused_reset;
    // verilator lint_on UNUSEDSIGNAL

    // Sample a level of the other domain, which a reset of this one must not hide
    assign unused_reset = rst_n;

    always_ff @(posedge clk) begin
      meta <= async_in;
      stable <= meta;
    end

  end

  assign sync_out = stable;

endmodule
