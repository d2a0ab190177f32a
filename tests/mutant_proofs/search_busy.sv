// Chien search busy implies flags valid

module search_busy_proof (
  input logic clk,
  input logic rst_n,
  input logic advance,
  input logic locator_valid,
  input logic [15:0][9:0] locator,
  input logic [4:0] locator_length,
  input logic locator_code,
  input logic [5:0] locator_bin
);
  logic locator_take, busy, flags_valid, flags_last, flags_code;
  logic [3:0] flags;
  logic [4:0] flags_length;
  logic [5:0] flags_bin;
  logic started = 1'b0;

  cuesta_chien_search dut (.*);

  // Start from reset
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

`ifdef REVERSED
  always_comb if (started) assert (!flags_valid || busy);
`else
  always_comb if (started) assert (!busy || flags_valid);
`endif
endmodule
