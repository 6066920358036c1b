module fe_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] fe_data,
  output logic [5:0] sample
);

  logic [2:0] rise_i;
  logic [2:0] fall_q;

  // the reset only lets the falling-edge flops map to a negative-edge cell without a clock inverter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_i <= 3'd0;
    end else begin
      rise_i <= fe_data;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_q <= 3'd0;
    end else begin
      fall_q <= fe_data;
    end
  end

  assign sample = {rise_i, fall_q};

endmodule
