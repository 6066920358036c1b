module corr_bank #(
  parameter int NUM_CORRELATORS = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       bank_enable,

  input  logic [5:0]                 wiped_i,
  input  logic [5:0]                 wiped_q,
  input  logic [NUM_CORRELATORS-1:0] code_taps,
  input  logic                       restart,
  input  logic                       dump,
  input  logic                       chain_shift,

  output logic [16:0]                chain_i,
  output logic [16:0]                chain_q
);

  localparam int GROUPS = NUM_CORRELATORS / 16;

  // chain links, correlator k shifts toward k - 1 and correlator 0 feeds the power unit
  logic [16:0] link_i [NUM_CORRELATORS+1];
  logic [16:0] link_q [NUM_CORRELATORS+1];

  assign link_i[NUM_CORRELATORS] = '0;
  assign link_q[NUM_CORRELATORS] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic       group_clk;
    logic       dump_clk;
    logic [5:0] group_i;
    logic [5:0] group_q;
    logic       group_restart;
    logic       group_dump;
    logic       group_shift;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    // the dump and chain registers of the group's 16 correlators load only to dump or shift. Their
    // gate stands beside the group gate on the same clock, and passes the edges that the group gate
    // passes while the group's dump or shift is set.
    clock_gate u_dump_gate (
      .clk         (clk),
      .enable      (bank_enable && (group_dump || group_shift)),
      .test_enable (test_enable),
      .gated_clk   (dump_clk)
    );

    // second broadcast stage, one copy a group
    always_ff @(posedge group_clk) begin
      group_i <= wiped_i;
      group_q <= wiped_q;
    end

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_restart <= 1'b0;
        group_dump    <= 1'b0;
        group_shift   <= 1'b0;
      end else begin
        group_restart <= restart;
        group_dump    <= dump;
        group_shift   <= chain_shift;
      end
    end

    for (genvar l = 0; l < 16; l++) begin : lane
      correlator u_correlator (
        .clk         (group_clk),
        .dump_clk    (dump_clk),
        .wiped_i     (group_i),
        .wiped_q     (group_q),
        .code        (code_taps[16*g+l]),
        .restart     (group_restart),
        .dump        (group_dump),
        .chain_in_i  (link_i[16*g+l+1]),
        .chain_in_q  (link_q[16*g+l+1]),
        .chain_out_i (link_i[16*g+l]),
        .chain_out_q (link_q[16*g+l])
      );
    end
  end

  assign chain_i = link_i[0];
  assign chain_q = link_q[0];

endmodule
