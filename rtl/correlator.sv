module correlator (
  input  logic        clk,
  // the group's dump clock, which passes only the edges at which dump or shift is set
  input  logic        dump_clk,

  input  logic [5:0]  wiped_i,
  input  logic [5:0]  wiped_q,
  input  logic        code,
  input  logic        restart,
  input  logic        dump,

  input  logic [16:0] chain_in_i,
  input  logic [16:0] chain_in_q,
  output logic [16:0] chain_out_i,
  output logic [16:0] chain_out_q
);

  // wiped samples arrive as unsigned values from 3 to 60, so the sums only count up and the high
  // part is an incrementer. the carry out of the low part reaches the high part one cycle later.
  logic [5:0]  term_i;
  logic [5:0]  term_q;
  logic [5:0]  low_i;
  logic [5:0]  low_q;
  logic        carry_i;
  logic        carry_q;
  logic [10:0] high_i;
  logic [10:0] high_q;
  logic [6:0]  low_sum_i;
  logic [6:0]  low_sum_q;
  logic [10:0] high_sum_i;
  logic [10:0] high_sum_q;

  // a replica chip of 1 takes the complement, 63 - x
  assign term_i = wiped_i ^ {6{code}};
  assign term_q = wiped_q ^ {6{code}};

  // split accumulators
  assign low_sum_i  = {1'b0, low_i} + {1'b0, term_i};
  assign low_sum_q  = {1'b0, low_q} + {1'b0, term_q};
  assign high_sum_i = high_i + 11'(carry_i);
  assign high_sum_q = high_q + 11'(carry_q);

  always_ff @(posedge clk) begin
    if (restart) begin
      low_i   <= term_i;
      low_q   <= term_q;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
      high_i  <= '0;
      high_q  <= '0;
    end else begin
      low_i   <= low_sum_i[5:0];
      low_q   <= low_sum_q[5:0];
      carry_i <= low_sum_i[6];
      carry_q <= low_sum_q[6];
      high_i  <= high_sum_i;
      high_q  <= high_sum_q;
    end
  end

  // dump register and chain, clocked only to dump or shift by the group's dump gate
  always_ff @(posedge dump_clk) begin
    if (dump) begin
      chain_out_i <= {high_sum_i, low_i};
      chain_out_q <= {high_sum_q, low_q};
    end else begin
      chain_out_i <= chain_in_i;
      chain_out_q <= chain_in_q;
    end
  end

endmodule
