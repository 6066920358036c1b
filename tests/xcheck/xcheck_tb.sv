`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHECK_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h0DC2_0001;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        FE_CLK = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        fe_rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [2:0]  FE_D = 3'd0;
  logic [11:0] s_axi_awaddr = 12'd0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 12'd0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        wake_irq;

  columbine_dcr dut (.*);

  // clocks, with core_clk and axi_clk rising together
  initial begin
    #6.41;
    forever begin
      core_clk = 1'b1;
      #6.41 core_clk = 1'b0;
      #6.41;
    end
  end

  initial begin
    #6.41;
    forever begin
      axi_clk = 1'b1;
      #12.82 axi_clk = 1'b0;
      #12.82;
    end
  end

  // 1 ps steps cannot hold half of 30.547 ns, so the two halves differ by 1 ps
  always begin
    #15.273 FE_CLK = 1'b1;
    #15.274 FE_CLK = 1'b0;
  end

  // front-end data moves between the sampling edges
  always @(posedge FE_CLK) begin
    #7.0 FE_D = FE_D + 3'd1;
  end

  // resets, one of which +skip_reset=core|axi|fe leaves high
  string skip_reset = "";
  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    core_rst_n = skip_reset == "core";
    axi_rst_n = skip_reset == "axi";
    fe_rst_n = skip_reset == "fe";
  end

  // control outputs, checked mid-cycle
  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;

  task automatic check_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("XCHECK FAIL %t: %s unknown", $realtime, name);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("s_axi_bresp", s_axi_bresp);
      check_known("s_axi_rresp", s_axi_rresp);
      check_known("wake_irq", wake_irq);
      check_known("scan_out", scan_out);
    end
  end

  // sequence
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_done = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (5) @(posedge axi_clk);
    #3.0;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    checking = 1'b1;
    $display("reset released at %t", $realtime);

    // ID read, driven 1 ns after the edge to stay clear of the clock muxes
    repeat (20) @(posedge axi_clk);
    #1.0;
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    while (s_axi_arready !== 1'b1) @(posedge axi_clk);
    #1.0;
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) @(posedge axi_clk);
    read_data = s_axi_rdata;
    read_response = s_axi_rresp;
    read_done = 1'b1;
    $display("ID read %h, response %b", read_data, read_response);
    #1.0;
    s_axi_rready = 1'b0;
  end

  // end of run
  initial begin
    #5.0;
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (!read_done) begin
      errors++;
      $display("XCHECK FAIL ID read got no response");
    end else if (read_data !== ID_VALUE || read_response !== 2'b00) begin
      errors++;
      $display("XCHECK FAIL ID read returned %h with response %b", read_data, read_response);
    end
    $display("checked %0d cycles, %0d errors", checks, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
