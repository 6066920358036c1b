`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 16;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  // shift mode: every clock is scan_clk and every reset stays inactive
  columbine_dcr dut (
    .core_clk      (1'b0),
    .axi_clk       (1'b0),
    .FE_CLK        (1'b0),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .fe_rst_n      (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .FE_D          (3'd0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .wake_irq      ()
  );

  always #20.0 scan_clk = ~scan_clk;

  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  logic [7:0] history [MAX_CYCLES];
  int longest = 0;
  int cycles;
  int value;
  bit failed = 1'b0;

  // chain lengths from +length0= to +length7=
  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value) || value < 1) begin
        $display("SCAN FAIL no length for chain %0d", i);
        $finish;
      end
      length[i] = value;
      if (length[i] > longest) longest = length[i];
      errors[i] = 0;
      checked[i] = 0;
    end
    cycles = longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains longer than %0d flops", MAX_CYCLES - 16);
      $finish;
    end

    // Bit k is driven 10 ns after rising edge k and taken by the first flop at edge k + 1, so a
    // chain of n flops shows it at scan_out 35 ns after edge k + n.
    @(posedge scan_clk);
    for (int k = 0; k < cycles; k++) begin
      #10.0;
      scan_in = $urandom;
      history[k] = scan_in;
      #25.0;
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== history[k - length[i]][i]) begin
            errors[i]++;
            if (errors[i] <= 3) $display("chain %0d cycle %0d: scan_out %b, expected %b", i, k, scan_out[i], history[k - length[i]][i]);
          end
        end
      end
      @(posedge scan_clk);
    end

    // result
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d: %0d bits checked, %0d wrong", i, length[i], checked[i], errors[i]);
      if (errors[i] > 0) failed = 1'b1;
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
