module axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // core reset request (before core logic enters reset) and core logic reset, both core_clk
  input  logic        core_reset_request_n,
  input  logic        core_rst_n,

  // AXI4-Lite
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

  // configuration registers
  output logic        config_write_enable,
  output logic [4:0]  config_write_index,
  output logic [31:0] config_write_data,
  output logic [3:0]  config_write_strobe,
  output logic [4:0]  config_read_index,
  input  logic [31:0] config_read_data,

  // bridge to the core registers
  output logic        core_request,
  output logic        core_write,
  output logic [9:0]  core_address,
  output logic [31:0] core_write_data,
  output logic [3:0]  core_write_strobe,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // word address decode
  function automatic logic is_config(logic [9:0] address);
    return address[9:5] == 5'd0 && (address[4] || address[3:0] <= 4'd8);
  endfunction

  function automatic logic is_core(logic [9:0] address);
    logic status_block;
    logic channel_block;
    logic window_block;
    status_block = address >= 10'h040 && address <= 10'h052;
    channel_block = address[9:6] == 4'b0010 && address[3:0] <= 4'd8;
    window_block = address >= 10'h0C0 && address <= 10'h0C3;
    return status_block || channel_block || window_block;
  endfunction

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        waiting;
  logic        idle;
  logic        core_in_reset;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        dispatch_write;
  logic        dispatch_read;
  logic        core_answer;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        waiting_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        idle_next;

  assign core_in_reset = !core_reset_request_n || !core_rst_n;

  // handshakes
  assign idle = !waiting && !s_axi_bvalid && !s_axi_rvalid;
  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign ar_accept = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (w_accept) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_accept) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // a whole write goes before a held read
  // a new core request also waits until the core has dropped its last acknowledgement
  assign dispatch_write = idle && aw_held && w_held && !core_acknowledge;
  assign dispatch_read = idle && ar_held && !(aw_held && w_held) && !core_acknowledge;
  assign core_answer = waiting && (core_acknowledge || core_in_reset);

  assign config_write_enable = dispatch_write && is_config(write_address);
  assign config_write_index = write_address[4:0];
  assign config_write_data = write_data;
  assign config_write_strobe = write_strobe;
  assign config_read_index = read_address[4:0];

  assign core_write_data = write_data;
  assign core_write_strobe = write_strobe;

  // next state, from which the ready outputs are registered
  always_comb begin
    aw_held_next = (aw_held || aw_accept) && !dispatch_write;
    w_held_next = (w_held || w_accept) && !dispatch_write;
    ar_held_next = (ar_held || ar_accept) && !dispatch_read;
    waiting_next = waiting;
    bvalid_next = s_axi_bvalid && !s_axi_bready;
    rvalid_next = s_axi_rvalid && !s_axi_rready;

    if (dispatch_write) begin
      waiting_next = is_core(write_address);
      bvalid_next = !is_core(write_address);
    end
    if (dispatch_read) begin
      waiting_next = is_core(read_address);
      rvalid_next = !is_core(read_address);
    end
    if (core_answer) begin
      waiting_next = 1'b0;
      bvalid_next = core_write;
      rvalid_next = !core_write;
    end

    idle_next = !waiting_next && !bvalid_next && !rvalid_next;
  end

  // transfer sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      waiting <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
      core_request <= 1'b0;
      core_write <= 1'b0;
      core_address <= 10'd0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      waiting <= waiting_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;

      // no transfer is taken while core logic is, or is about to be, in reset
      s_axi_awready <= !core_in_reset && idle_next && !aw_held_next && !ar_held_next;
      s_axi_wready <= !core_in_reset && idle_next && !w_held_next && !ar_held_next;
      s_axi_arready <= !core_in_reset && idle_next && !aw_held_next && !w_held_next && !ar_held_next;

      if (dispatch_write) begin
        if (is_core(write_address)) begin
          core_request <= 1'b1;
          core_write <= 1'b1;
          core_address <= write_address;
        end else begin
          s_axi_bresp <= is_config(write_address) ? OKAY : SLVERR;
        end
      end

      if (dispatch_read) begin
        if (is_core(read_address)) begin
          core_request <= 1'b1;
          core_write <= 1'b0;
          core_address <= read_address;
        end else begin
          s_axi_rresp <= is_config(read_address) ? OKAY : SLVERR;
          s_axi_rdata <= is_config(read_address) ? config_read_data : 32'd0;
        end
      end

      // core answer, or SLVERR when the core goes into reset first
      if (core_answer) begin
        core_request <= 1'b0;
        if (core_write) begin
          s_axi_bresp <= core_acknowledge && !core_error ? OKAY : SLVERR;
        end else begin
          s_axi_rresp <= core_acknowledge && !core_error ? OKAY : SLVERR;
          s_axi_rdata <= core_acknowledge && !core_error ? core_read_data : 32'd0;
        end
      end
    end
  end

endmodule
