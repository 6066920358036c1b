// cycles of clk in which each bit of cond is 1, printed at the end of the run
module duty_probe #(
  parameter int    N     = 1,
  parameter string LABEL = ""
) (
  input logic         clk,
  input logic [N-1:0] cond
);

  longint unsigned cycles = 0;
  longint unsigned count [N];

  initial begin
    for (int i = 0; i < N; i++) begin
      count[i] = 0;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int i = 0; i < N; i++) begin
      if (cond[i] === 1'b1) begin
        count[i] <= count[i] + 1;
      end
    end
  end

  final begin
    for (int i = 0; i < N; i++) begin
      $display("DUTY %s %m %0d %0d %0d", LABEL, i, count[i], cycles);
    end
  end

endmodule
