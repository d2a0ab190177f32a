// Pass-through stages

module cuesta_pass_through (
  input  logic         clk,
  input  logic [256:0] pt_in,
  output logic [256:0] pt_out
);

  logic [256:0] west_stage;
  logic [256:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= pt_in;
    east_stage <= west_stage;
  end

  assign pt_out = east_stage;

endmodule
