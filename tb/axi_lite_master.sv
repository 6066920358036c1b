`timescale 1ns/1ps

module axi_lite_master (
  input  logic        clk,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Inputs are sampled at the rising edge and outputs change 1 ns later. The design's clocks pass
  // through clock muxes, so a drive at the edge itself would race its flops.
  localparam realtime HOLD = 1.0;

  int unsigned timeout_cycles = 20000;
  int unsigned timeouts = 0;
  int unsigned protocol_errors = 0;

  // cycles that bready and rready stay low after a request, to check that responses are held
  int unsigned response_delay = 0;

  // axi_clk cycles since time 0, and the times of the last handshakes
  longint unsigned cycle = 0;
  realtime read_accept_time = 0.0;
  realtime write_accept_time = 0.0;
  longint unsigned read_response_cycle = 0;
  longint unsigned write_response_cycle = 0;

  // set by the bench while axi_rst_n is low: a transfer in progress drops its valids and ends
  bit abandon = 1'b0;
  bit abandoned = 1'b0;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Each channel pair is served by one process, so that the transfer code is compiled once and
  // a write and a read can run side by side.
  bit write_pending = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe_bits;
  int write_data_delay;
  logic [1:0] write_response;

  bit read_pending = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;

  always begin
    bit address_done;
    bit data_done;
    bit address_ready;
    bit data_ready;
    bit response_valid;
    bit ready_at_edge;
    bit seen;
    bit stop;
    logic [1:0] response_sampled;
    int unsigned waited;

    wait (write_pending);
    address_done = 1'b0;
    data_done = 1'b0;
    stop = 1'b0;
    write_response = 2'b11;
    abandoned = 1'b0;
    waited = 0;
    awaddr = write_address;
    wdata  = write_data;
    wstrb  = write_strobe_bits;
    awvalid = write_data_delay >= 0;
    wvalid  = write_data_delay <= 0;
    while (!(address_done && data_done) && !stop) begin
      @(posedge clk);
      address_ready = awready;
      data_ready = wready;
      stop = abandon;
      #(HOLD);
      waited++;
      if (awvalid && address_ready) begin
        address_done = 1'b1;
        write_accept_time = $realtime - HOLD;
        awvalid = 1'b0;
      end
      if (wvalid && data_ready) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end
      if (!address_done && !awvalid && write_data_delay < 0 && waited >= -write_data_delay) awvalid = 1'b1;
      if (!data_done && !wvalid && write_data_delay > 0 && waited >= write_data_delay) wvalid = 1'b1;
      if (waited > timeout_cycles) begin
        timeouts++;
        $display("BENCH FAIL axi write at 0x%03h: not accepted within %0d cycles, at %0t", write_address,
                 timeout_cycles, $time);
        stop = 1'b1;
      end
    end

    bready = response_delay == 0;
    waited = 0;
    seen = 1'b0;
    ready_at_edge = 1'b0;
    response_valid = 1'b0;
    while (!(ready_at_edge && response_valid) && !stop) begin
      ready_at_edge = bready;
      @(posedge clk);
      response_valid = bvalid;
      response_sampled = bresp;
      stop = abandon;
      #(HOLD);
      waited++;
      if (seen && !response_valid) begin
        protocol_errors++;
        $display("BENCH FAIL axi bvalid fell before bready at 0x%03h, at %0t", write_address, $time);
      end
      seen = seen | response_valid;
      if (waited >= response_delay) bready = 1'b1;
      if (waited > timeout_cycles) begin
        timeouts++;
        $display("BENCH FAIL axi write at 0x%03h: no response within %0d cycles, at %0t", write_address,
                 timeout_cycles, $time);
        stop = 1'b1;
      end
    end
    if (stop) begin
      awvalid = 1'b0;
      wvalid = 1'b0;
      abandoned = abandon;
    end else begin
      write_response = response_sampled;
      write_response_cycle = cycle;
    end
    bready = 1'b0;
    write_pending = 1'b0;
  end

  always begin
    bit ready;
    bit valid;
    bit ready_at_edge;
    bit seen;
    bit stop;
    logic [31:0] held_data;
    logic [31:0] data_sampled;
    logic [1:0] response_sampled;
    int unsigned waited;

    wait (read_pending);
    read_data = '0;
    read_response = 2'b11;
    abandoned = 1'b0;
    stop = 1'b0;
    ready = 1'b0;
    araddr = read_address;
    arvalid = 1'b1;
    waited = 0;
    while (!ready && !stop) begin
      @(posedge clk);
      ready = arready;
      stop = abandon;
      #(HOLD);
      waited++;
      if (waited > timeout_cycles) begin
        timeouts++;
        $display("BENCH FAIL axi read at 0x%03h: not accepted within %0d cycles, at %0t", read_address,
                 timeout_cycles, $time);
        stop = 1'b1;
      end
    end
    if (ready && !stop) read_accept_time = $realtime - HOLD;
    arvalid = 1'b0;

    rready = response_delay == 0;
    waited = 0;
    seen = 1'b0;
    ready_at_edge = 1'b0;
    valid = 1'b0;
    while (!(ready_at_edge && valid) && !stop) begin
      ready_at_edge = rready;
      @(posedge clk);
      valid = rvalid;
      data_sampled = rdata;
      response_sampled = rresp;
      stop = abandon;
      #(HOLD);
      waited++;
      if (seen && (!valid || data_sampled !== held_data)) begin
        protocol_errors++;
        $display("BENCH FAIL axi rvalid or rdata changed before rready at 0x%03h, at %0t", read_address, $time);
      end
      seen = seen | valid;
      held_data = data_sampled;
      if (waited >= response_delay) rready = 1'b1;
      if (waited > timeout_cycles) begin
        timeouts++;
        $display("BENCH FAIL axi read at 0x%03h: no data within %0d cycles, at %0t", read_address,
                 timeout_cycles, $time);
        stop = 1'b1;
      end
    end
    if (stop) begin
      abandoned = abandon;
    end else begin
      read_data = data_sampled;
      read_response = response_sampled;
      read_response_cycle = cycle;
    end
    rready = 1'b0;
    read_pending = 1'b0;
  end

  // write with the data sent data_delay cycles after the address (negative: address after data)
  task automatic write_ordered(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int data_delay, output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe_bits = strobe;
    write_data_delay = data_delay;
    write_pending = 1'b1;
    wait (!write_pending);
    response = write_response;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    write_ordered(address, data, 4'hF, 0, response);
  endtask

  task automatic write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
    write_ordered(address, data, strobe, 0, response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_data;
    response = read_response;
  endtask

  // a whole write and a read address presented in the same cycle
  task automatic write_and_read(input logic [11:0] address_w, input logic [31:0] data_w,
                                input logic [11:0] address_r, output logic [1:0] response_w,
                                output logic [31:0] data_r, output logic [1:0] response_r,
                                output bit write_answered_first);
    write_address = address_w;
    write_data = data_w;
    write_strobe_bits = 4'hF;
    write_data_delay = 0;
    read_address = address_r;
    write_pending = 1'b1;
    read_pending = 1'b1;
    wait (!write_pending && !read_pending);
    response_w = write_response;
    data_r = read_data;
    response_r = read_response;
    write_answered_first = write_response_cycle <= read_response_cycle;
  endtask

endmodule
