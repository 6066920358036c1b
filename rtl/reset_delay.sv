module reset_delay #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // plain flops, so assertion and release both move with the clock
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  assign rst_n_out = test_mode ? rst_n_in : stage[STAGES-1];

endmodule
