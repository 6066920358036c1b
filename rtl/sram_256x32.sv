module sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        macro_clk;
  logic        read_clk;
  logic        read_issued;
  logic [31:0] macro_dout;

  // the macro sees only the edges of its own accesses
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (cs),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // port 1 is never used; tied off so that only port-0 pins are active
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (macro_clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // read data arrives after the falling edge, so it is taken at the next rising edge after a read
  // and held until the next one
  always_ff @(posedge clk) begin
    read_issued <= cs && !we;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

endmodule
