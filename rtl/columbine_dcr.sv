module columbine_dcr #(
  parameter int NUM_CORRELATORS = 96
) (
  // clocks, resets and test
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        fe_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // front end
  input  logic        FE_CLK,
  input  logic [2:0]  FE_D,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // interrupt
  output logic        wake_irq
);

  // clock roots
  logic core_clk_root;
  logic axi_clk_root;
  logic fe_clk_root;

  clock_mux u_core_clk_mux (.func_clk(core_clk), .scan_clk(scan_clk), .test_mode(test_mode), .clk(core_clk_root));
  clock_mux u_axi_clk_mux  (.func_clk(axi_clk),  .scan_clk(scan_clk), .test_mode(test_mode), .clk(axi_clk_root));
  clock_mux u_fe_clk_mux   (.func_clk(FE_CLK),   .scan_clk(scan_clk), .test_mode(test_mode), .clk(fe_clk_root));

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
