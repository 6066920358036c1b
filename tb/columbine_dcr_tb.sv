`timescale 1ns/1ps

module columbine_dcr_tb;

  // register map
  localparam logic [11:0] ID                = 12'h000;
  localparam logic [11:0] CONTROL           = 12'h004;
  localparam logic [11:0] FE_CONFIG         = 12'h008;
  localparam logic [11:0] ACQ_CODE          = 12'h00C;
  localparam logic [11:0] ACQ_DOPPLER_START = 12'h010;
  localparam logic [11:0] ACQ_DOPPLER_STEP  = 12'h014;
  localparam logic [11:0] ACQ_CONFIG        = 12'h018;
  localparam logic [11:0] DEC_CONFIG        = 12'h01C;
  localparam logic [11:0] LOOP_GAINS        = 12'h020;
  localparam logic [11:0] STATUS            = 12'h100;
  localparam logic [11:0] EVENTS            = 12'h104;
  localparam logic [11:0] COMMAND           = 12'h108;
  localparam logic [11:0] ACQ_PASSES        = 12'h10C;
  localparam logic [11:0] ACQ_PASS_CYCLES   = 12'h110;
  localparam logic [11:0] PEAK_POWER        = 12'h114;
  localparam logic [11:0] PEAK_PHASE        = 12'h118;
  localparam logic [11:0] PEAK_BIN          = 12'h11C;
  localparam logic [11:0] SAMPLE_COUNT      = 12'h120;
  localparam logic [11:0] SNAP_T0           = 12'h124;
  localparam logic [11:0] CRC_PASSES        = 12'h128;
  localparam logic [11:0] LAST_MESSAGE      = 12'h12C;
  localparam logic [11:0] QUEUE_STATUS      = 12'h130;
  localparam logic [11:0] QUEUE_DISCARDS    = 12'h134;
  localparam logic [11:0] QUEUE_DROPS       = 12'h138;
  localparam logic [11:0] MATCH             = 12'h13C;
  localparam logic [11:0] INJECT            = 12'h140;
  localparam logic [11:0] DECODED_BITS      = 12'h144;
  localparam logic [11:0] FLIPS             = 12'h148;
  localparam logic [11:0] WINDOW_SELECT     = 12'h300;
  localparam logic [11:0] WINDOW_ADDRESS    = 12'h304;
  localparam logic [11:0] WINDOW_DATA       = 12'h308;
  localparam logic [11:0] QUEUE_DATA        = 12'h30C;

  function automatic logic [11:0] ch_config(input int channel, input int offset);
    return 12'h040 + 12'(16 * channel + offset);
  endfunction

  function automatic logic [11:0] ch_status(input int channel, input int offset);
    return 12'h200 + 12'(64 * channel + offset);
  endfunction

  // register fields
  localparam logic [31:0] FE_ENABLE  = 32'h1;
  localparam logic [31:0] ACQ_ENABLE = 32'h2;
  localparam logic [31:0] DEC_ENABLE = 32'h4;
  localparam logic [31:0] DEC_INJECT = 32'h8;

  localparam logic [31:0] ACQ_START   = 32'h1;
  localparam logic [31:0] SNAP_START  = 32'h2;
  localparam logic [31:0] DEC_RESTART = 32'h4;
  localparam logic [31:0] QUEUE_POP   = 32'h8;

  localparam logic [31:0] WAKE       = 32'h01;
  localparam logic [31:0] QUEUE_LOSS = 32'h02;
  localparam logic [31:0] ACQ_DONE   = 32'h04;
  localparam logic [31:0] SNAP_DONE  = 32'h08;
  localparam logic [31:0] SNAP_ERROR = 32'h10;
  localparam logic [31:0] CRC_PASS   = 32'h20;

  localparam logic [31:0] ACQ_BUSY     = 32'h01;
  localparam logic [31:0] SNAP_BUSY    = 32'h02;
  localparam logic [31:0] QUEUE_FULL   = 32'h10;
  localparam logic [31:0] QUEUE_LOCKED = 32'h20;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int SNAPSHOT = 0;
  localparam int POWER_MAP = 1;
  localparam int SURVIVOR = 2;
  localparam int MESSAGE_QUEUE = 3;
  localparam int REGION_TABLE = 4;

  localparam int FE_STREAM_SAMPLES = 32736;
  localparam realtime HOLD = 1.0;

  // clocks: axi_clk is core_clk divided by two with rising edges together
  real core_period = 12.82;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_clk = 1'b0;
  longint unsigned core_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
      core_clk = 1'b1;
      axi_clk = 1'b0;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // resets and test controls
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // ports
  logic        fe_clk;
  logic [2:0]  fe_d;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        wake_irq;

  columbine_dcr dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .fe_rst_n      (fe_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .FE_CLK        (fe_clk),
    .FE_D          (fe_d),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .wake_irq      (wake_irq)
  );

  axi_lite_master u_axi (
    .clk     (axi_clk),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  fe_source u_fe (
    .fe_clk (fe_clk),
    .fe_d   (fe_d)
  );

  // checks and report
  int unsigned failures = 0;
  int unsigned checks = 0;
  string test_name = "";

  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 60) $display("BENCH FAIL %s: %s, at %s", test_name, message, now());
  endfunction

  function automatic void check(input string what, input logic [31:0] expected, input logic [31:0] actual);
    checks++;
    if (actual !== expected) fail($sformatf("%s expected 0x%08h, actual 0x%08h", what, expected, actual));
  endfunction

  function automatic void check_true(input string what, input bit condition);
    checks++;
    if (!condition) fail(what);
  endfunction

  task automatic finish_run();
    int unsigned total;

    total = failures + u_axi.timeouts + u_axi.protocol_errors;
    $display("%s: %0d checks, %0d failed, %0d axi time-outs, %0d axi protocol errors, %0d core cycles",
             test_name, checks, failures, u_axi.timeouts, u_axi.protocol_errors, core_cycles);
    if (total == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, total);
    $finish;
  endtask

  // watchdog, in simulated time
  realtime watchdog_limit = 20.0e6;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1;
    while ($realtime < watchdog_limit) #(1000.0);
    $display("BENCH FAIL %s: watchdog at %s", test_name, now());
    $finish;
  end

  // wake_irq monitor
  bit wake_seen = 1'b0;
  realtime wake_rise_time = 0.0;

  always @(posedge wake_irq) begin
    if (!wake_seen) begin
      wake_seen = 1'b1;
      wake_rise_time = $realtime;
    end
  end

  // case files
  bit [31:0] params [string];
  logic [31:0] words_a [0:1023];
  logic [31:0] words_b [0:1023];
  logic [31:0] symbols [0:16383];

  task automatic load_params(input string file_name);
    int fd;
    int fields;
    string line;
    string key;
    bit [31:0] value;

    fd = $fopen(file_name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      fields = $sscanf(line, "%s %h", key, value);
      if (fields == 2) params[key] = value;
    end
    $fclose(fd);
  endtask

  function automatic bit [31:0] p(input string key);
    if (!params.exists(key)) begin
      fail($sformatf("case file has no %s", key));
      return 32'd0;
    end
    return params[key];
  endfunction

  // timing helpers; every bench action starts 1 ns after an axi_clk edge
  task automatic axi_wait(input int unsigned count);
    repeat (count) @(posedge axi_clk);
    #(HOLD);
  endtask

  task automatic core_wait(input int unsigned count);
    repeat (count) @(posedge core_clk);
    @(posedge axi_clk);
    #(HOLD);
  endtask

  // Register access is served by one process, so that its code is compiled once rather than at
  // each of the many places that use it.
  bit access_pending = 1'b0;
  int access_kind;
  string access_name;
  logic [11:0] access_address;
  logic [31:0] access_value;
  logic [31:0] access_mask;
  logic [31:0] access_result;

  always begin
    logic [1:0] response;

    wait (access_pending);
    if (access_kind == 0) begin
      u_axi.write(access_address, access_value, response);
      check($sformatf("write response at 0x%03h", access_address), {30'd0, OKAY}, {30'd0, response});
    end else begin
      u_axi.read(access_address, access_result, response);
      check($sformatf("read response at 0x%03h", access_address), {30'd0, OKAY}, {30'd0, response});
      if (access_kind == 2) check(access_name, access_value & access_mask, access_result & access_mask);
    end
    access_pending = 1'b0;
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    access_kind = 0;
    access_address = address;
    access_value = data;
    access_pending = 1'b1;
    wait (!access_pending);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    access_kind = 1;
    access_address = address;
    access_pending = 1'b1;
    wait (!access_pending);
    data = access_result;
  endtask

  task automatic expect_reg(input string name, input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    access_kind = 2;
    access_name = name;
    access_address = address;
    access_value = expected;
    access_mask = mask;
    access_pending = 1'b1;
    wait (!access_pending);
  endtask

  task automatic wait_for(input string what, input logic [11:0] address, input logic [31:0] mask,
                          input logic [31:0] value, input longint unsigned limit, output logic [31:0] data);
    longint unsigned start;

    start = core_cycles;
    forever begin
      reg_read(address, data);
      if ((data & mask) == value) return;
      if (core_cycles - start > limit) begin
        fail($sformatf("%s: 0x%03h still 0x%08h after %0d core cycles, waiting for 0x%08h under mask 0x%08h",
                       what, address, data, limit, value, mask));
        return;
      end
    end
  endtask

  // memory window
  task automatic window_seek(input int select, input int address);
    reg_write(WINDOW_SELECT, select);
    reg_write(WINDOW_ADDRESS, address);
  endtask

  function automatic logic [31:0] word_of(input int which, input int index);
    return which == 0 ? words_a[index] : words_b[index];
  endfunction

  task automatic window_load(input int which, input int select, input int address, input int count);
    window_seek(select, address);
    for (int i = 0; i < count; i++) reg_write(WINDOW_DATA, word_of(which, i));
  endtask

  task automatic window_compare(input string name, input int which, input int select, input int address,
                                input int count);
    logic [31:0] data;
    int unsigned mismatches;

    mismatches = 0;
    window_seek(select, address);
    for (int i = 0; i < count; i++) begin
      reg_read(WINDOW_DATA, data);
      checks++;
      if (data !== word_of(which, i)) begin
        mismatches++;
        if (mismatches <= 8) fail($sformatf("%s word %0d expected 0x%08h, actual 0x%08h", name, address + i,
                                            word_of(which, i), data));
      end
    end
    if (mismatches > 8) fail($sformatf("%s: %0d of %0d words differ", name, mismatches, count));
  endtask

  // symbol injection
  task automatic inject(input int first, input int count);
    for (int i = first; i < first + count; i++) reg_write(INJECT, symbols[i]);
  endtask

  // start-up: every reset asserted with the clocks running, then released together
  task automatic bring_up();
    u_fe.start();
    axi_wait(10);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    axi_wait(4);
  endtask

  // decoder status against the model
  task automatic check_decoder(input string name, input string prefix);
    logic [31:0] status;

    expect_reg({name, " DECODED_BITS"}, DECODED_BITS, p({prefix, "decoded_bits"}));
    expect_reg({name, " FLIPS"}, FLIPS, p({prefix, "flips"}));
    reg_read(STATUS, status);
    check({name, " BRANCH_OFFSET"}, p({prefix, "branch_offset"}), {31'd0, status[3]});
    expect_reg({name, " CRC_PASSES"}, CRC_PASSES, p({prefix, "crc_passes"}));
    expect_reg({name, " LAST_MESSAGE"}, LAST_MESSAGE, p({prefix, "last_message"}));
    expect_reg({name, " QUEUE_STATUS"}, QUEUE_STATUS, p({prefix, "queue_status"}));
    expect_reg({name, " QUEUE_DISCARDS"}, QUEUE_DISCARDS, p({prefix, "discards"}));
    expect_reg({name, " QUEUE_DROPS"}, QUEUE_DROPS, p({prefix, "drops"}));
    expect_reg({name, " MATCH"}, MATCH, p({prefix, "match"}));
  endtask

  // Polls QUEUE_STATUS while a matching report is handled. A read accepted after wake_irq rose
  // must already show the report in the queue; reads before it may show the queue before or after.
  task automatic wake_order(input string name, input logic [31:0] status_before, input logic [31:0] status_after,
                            output realtime rise_time, output realtime change_time);
    logic [31:0] data;
    logic [1:0] response;
    int unsigned polls_before;
    longint unsigned start;
    logic [31:0] discarded;

    // a full queue may show the oldest entry gone before the new one is counted
    discarded = status_before;
    if (status_before[6:0] == 64) discarded = {status_before[31:14], status_before[13:8] + 6'd1, 8'd63};
    wake_seen = 1'b0;
    polls_before = 0;
    change_time = 0.0;
    start = core_cycles;
    forever begin
      u_axi.read(QUEUE_STATUS, data, response);
      if (wake_seen && wake_rise_time <= u_axi.read_accept_time) begin
        check({name, ": QUEUE_STATUS read after wake_irq rose"}, status_after, data);
        break;
      end
      polls_before++;
      if (data !== status_before && change_time == 0.0) change_time = u_axi.read_accept_time;
      if (data !== status_before && data !== status_after && data !== discarded)
        fail($sformatf("%s: QUEUE_STATUS 0x%08h before wake_irq, expected 0x%08h or 0x%08h", name, data,
                       status_before, status_after));
      if (core_cycles - start > 20000) begin
        fail($sformatf("%s: wake_irq did not rise", name));
        break;
      end
    end
    check_true($sformatf("%s: QUEUE_STATUS polled before wake_irq rose", name), polls_before > 0);
    rise_time = wake_rise_time;
    if (change_time == 0.0) change_time = u_axi.read_accept_time;
  endtask

  // tracking registers of every channel against the model
  task automatic configure_channels();
    reg_write(LOOP_GAINS, p("loop_gains"));
    for (int c = 0; c < 4; c++) begin
      reg_write(ch_config(c, 0), p($sformatf("ch%0d_code", c)));
      reg_write(ch_config(c, 4), p($sformatf("ch%0d_carrier", c)));
      reg_write(ch_config(c, 8), p($sformatf("ch%0d_code_rate", c)));
      reg_write(ch_config(c, 12), p($sformatf("ch%0d_start", c)));
    end
  endtask

  task automatic check_channels(input string name);
    string fields [6];

    fields = '{"early_i", "early_q", "prompt_i", "prompt_q", "late_i", "late_q"};
    for (int c = 0; c < 4; c++) begin
      expect_reg($sformatf("%s channel %0d CH_EPOCHS", name, c), ch_status(c, 0), p($sformatf("ch%0d_epochs", c)));
      for (int k = 0; k < 6; k++)
        expect_reg($sformatf("%s channel %0d %s", name, c, fields[k]), ch_status(c, 4 + 4 * k),
                   p($sformatf("ch%0d_%s", c, fields[k])));
      expect_reg($sformatf("%s channel %0d CH_CARRIER_WORD", name, c), ch_status(c, 28),
                 p($sformatf("ch%0d_carrier_word", c)));
      expect_reg($sformatf("%s channel %0d CH_CODE_WORD", name, c), ch_status(c, 32),
                 p($sformatf("ch%0d_code_word", c)));
    end
  endtask

  // search results against the model
  task automatic check_search(input string name);
    logic [31:0] cycles;

    expect_reg({name, " ACQ_BUSY"}, STATUS, 0, ACQ_BUSY);
    expect_reg({name, " ACQ_DONE"}, EVENTS, ACQ_DONE, ACQ_DONE);
    expect_reg({name, " PEAK_POWER"}, PEAK_POWER, p("peak_power"));
    expect_reg({name, " PEAK_PHASE"}, PEAK_PHASE, p("peak_phase"));
    expect_reg({name, " PEAK_BIN"}, PEAK_BIN, p("peak_bin"));
    expect_reg({name, " ACQ_PASSES"}, ACQ_PASSES, p("passes"));
    reg_read(ACQ_PASS_CYCLES, cycles);
    check_true($sformatf("%s ACQ_PASS_CYCLES %0d within 4,092 to 4,180", name, cycles),
               cycles >= 4092 && cycles <= 4180);
  endtask

  // 1. window-loaded snapshot, a one-bin search and the power map
  task automatic run_acq();
    logic [31:0] data;

    load_params("tests/cases/acq.txt");
    $readmemh("tests/cases/acq_snapshot.hex", words_a);
    $readmemh("tests/cases/acq_map.hex", words_b);
    watchdog_limit = 5.0e6;
    bring_up();
    u_fe.stop();

    // phases 2,046 and 2,047 have no entry, so word 1023 must keep what the window wrote
    window_seek(POWER_MAP, 1023);
    reg_write(WINDOW_DATA, p("map_marker"));
    expect_reg("WINDOW_ADDRESS wraps from 1023 to 0", WINDOW_ADDRESS, 0);

    window_load(0, SNAPSHOT, 0, 819);
    expect_reg("WINDOW_ADDRESS after 819 writes", WINDOW_ADDRESS, 819);

    reg_write(ACQ_CODE, p("acq_code"));
    reg_write(ACQ_DOPPLER_START, p("doppler_start"));
    reg_write(ACQ_DOPPLER_STEP, p("doppler_step"));
    reg_write(ACQ_CONFIG, p("acq_config"));
    reg_write(CONTROL, ACQ_ENABLE);
    reg_write(COMMAND, ACQ_START);
    expect_reg("ACQ_BUSY after ACQ_START", STATUS, ACQ_BUSY, ACQ_BUSY);

    // the snapshot read back while the engine replays it
    window_compare("snapshot read during the search", 0, SNAPSHOT, 0, 819);
    expect_reg("ACQ_BUSY after the window reads", STATUS, ACQ_BUSY, ACQ_BUSY);
    expect_reg("WINDOW_ADDRESS after 819 reads", WINDOW_ADDRESS, 819);

    wait_for("search end", EVENTS, ACQ_DONE, ACQ_DONE, 300000, data);
    check_search("search");

    // the signal pass, which saturates no entry at the default shift
    window_compare("power map", 1, POWER_MAP, 0, 1023);
    window_seek(POWER_MAP, 1023);
    expect_reg("power map word 1023", WINDOW_DATA, p("map_marker"));

    reg_write(EVENTS, ACQ_DONE);
    expect_reg("EVENTS after clearing ACQ_DONE", EVENTS, 0);

    // a new search starts from a cleared peak
    check_true("the search found a peak to clear", p("peak_power") != 0 && p("peak_phase") != 0);
    reg_write(COMMAND, ACQ_START);
    expect_reg("PEAK_POWER after the next ACQ_START", PEAK_POWER, 0);
    expect_reg("PEAK_PHASE after the next ACQ_START", PEAK_PHASE, 0);
    expect_reg("PEAK_BIN after the next ACQ_START", PEAK_BIN, 0);
    expect_reg("ACQ_PASSES after the next ACQ_START", ACQ_PASSES, 0);
    reg_write(CONTROL, 0);
    wait_for("search stop with ACQ_ENABLE cleared", STATUS, ACQ_BUSY, 0, 6000, data);
    expect_reg("EVENTS after the stopped search", EVENTS, 0);
  endtask

  // The clocks pass to scan_clk, which stays low, at a moment when core_clk, axi_clk and FE_CLK are
  // all low, so that the clock muxes make no edge on the way in or out.
  task automatic fe_reset_in_test_mode();
    @(negedge axi_clk);
    @(negedge core_clk);
    #(1.0);
    test_mode = 1'b1;
    #(20.0);
    fe_rst_n = 1'b0;
    #(20.0);
    fe_rst_n = 1'b1;
    #(20.0);
    @(negedge axi_clk);
    @(negedge core_clk);
    #(1.0);
    test_mode = 1'b0;
    axi_wait(1);
  endtask

  // 2. front-end capture through the FIFO and decimator into the snapshot
  task automatic run_fe();
    logic [31:0] data;
    logic [31:0] count_held;
    logic [31:0] count_after;

    load_params("tests/cases/fe.txt");
    u_fe.load("tests/cases/fe_stream.hex", FE_STREAM_SAMPLES);
    $readmemh("tests/cases/fe_snapshot.hex", words_a);
    watchdog_limit = 4.0e6;
    bring_up();

    reg_write(FE_CONFIG, p("threshold"));
    reg_write(CONTROL, FE_ENABLE);
    axi_wait(20);
    reg_write(COMMAND, SNAP_START);
    expect_reg("SNAP_BUSY after SNAP_START", STATUS, SNAP_BUSY, SNAP_BUSY);

    // front-end reset alone in the middle of a capture
    u_fe.cycles(800);
    #(3.0);
    fe_rst_n = 1'b0;
    u_fe.cycles(14);
    axi_wait(1);
    expect_reg("SNAP_ERROR after the front-end reset", EVENTS, SNAP_ERROR, SNAP_ERROR);
    expect_reg("SNAP_BUSY after the front-end reset", STATUS, 0, SNAP_BUSY);
    reg_read(SAMPLE_COUNT, count_held);
    axi_wait(40);
    expect_reg("SAMPLE_COUNT while the front end is in reset", SAMPLE_COUNT, count_held);
    #(5.0);
    fe_rst_n = 1'b1;
    u_fe.cycles(16 * 40);
    axi_wait(1);
    reg_read(SAMPLE_COUNT, count_after);
    data = (count_after + 2046 - count_held) % 2046;
    check_true($sformatf("SAMPLE_COUNT advanced by %0d over 40 decimated periods after the reset", data),
               data >= 38 && data <= 40);
    reg_write(EVENTS, SNAP_ERROR);
    expect_reg("EVENTS after clearing SNAP_ERROR", EVENTS, 0);

    // SAMPLE_COUNT holds while FE_ENABLE is 0
    reg_write(CONTROL, 0);
    reg_read(SAMPLE_COUNT, count_held);
    u_fe.cycles(16 * 8);
    axi_wait(1);
    expect_reg("SAMPLE_COUNT while FE_ENABLE is 0", SAMPLE_COUNT, count_held);

    // Decimation realigned to stream sample 0 with FE_CLK stopped, then a front-end reset with
    // FE_CLK stopped and FE_ENABLE held, and an exact capture. The reset loses the pending pair and
    // the pairs of the two FE_CLK edges that release it, and the group in progress goes on.
    u_fe.align();
    core_wait(64);
    reg_write(CONTROL, FE_ENABLE);
    u_fe.run_to(p("reset_stop"));
    core_wait(64);
    reg_read(SAMPLE_COUNT, count_held);
    fe_rst_n = 1'b0;
    core_wait(8);
    fe_rst_n = 1'b1;
    core_wait(8);
    expect_reg("SAMPLE_COUNT across a front-end reset with FE_CLK stopped", SAMPLE_COUNT, count_held);
    expect_reg("EVENTS after a front-end reset outside a capture", EVENTS, 0);

    // A second reset in test_mode with every clock stopped, when the FIFO pointers stand at eight.
    // Only the port can reset the read side then, and a read side left out would put stale entries
    // into the snapshot below.
    u_fe.run_to(p("test_stop"));
    core_wait(64);
    reg_read(SAMPLE_COUNT, count_held);
    fe_reset_in_test_mode();
    core_wait(8);
    expect_reg("SAMPLE_COUNT across a front-end reset in test_mode", SAMPLE_COUNT, count_held);
    expect_reg("EVENTS after a front-end reset in test_mode", EVENTS, 0);
    u_fe.run_to(p("snap_stop"));
    core_wait(64);
    expect_reg("SAMPLE_COUNT before SNAP_START", SAMPLE_COUNT, p("snap_count"));
    reg_write(COMMAND, SNAP_START);
    expect_reg("SNAP_BUSY during capture", STATUS, SNAP_BUSY, SNAP_BUSY);
    u_fe.run_to(p("final_stop"));
    core_wait(64);
    expect_reg("SNAP_DONE", EVENTS, SNAP_DONE, SNAP_DONE | SNAP_ERROR);
    expect_reg("SNAP_BUSY after capture", STATUS, 0, SNAP_BUSY);
    expect_reg("SNAP_T0", SNAP_T0, p("snap_t0"));
    expect_reg("SAMPLE_COUNT at the end", SAMPLE_COUNT, p("final_count"));
    window_compare("captured snapshot", 0, SNAPSHOT, 0, 819);
  endtask

  // 3. four channels started at a count, one loop update each, against the model, and the symbol
  // selector from the first sum that it takes after reset
  task automatic run_trk();
    logic [31:0] control;
    logic [31:0] epochs;

    load_params("tests/cases/trk.txt");
    u_fe.load("tests/cases/fe_stream.hex", FE_STREAM_SAMPLES);
    watchdog_limit = 3.0e6;
    bring_up();

    control = p("control");
    configure_channels();
    reg_write(DEC_CONFIG, p("dec_config"));
    reg_write(CONTROL, control | DEC_ENABLE | (p("dec_first_channel") << 4));
    reg_write(COMMAND, 32'hF0);
    u_fe.align();
    core_wait(64);
    reg_write(CONTROL, control | DEC_ENABLE | (p("dec_first_channel") << 4) | FE_ENABLE);

    // The selector takes channel 0 from its second dump, the first sum that it sees after reset, so
    // no symbol can pair with it. FLIP_SYMBOLS is 1, and FLIPS counts the symbols.
    u_fe.run_to(p("dec_switch"));
    reg_write(CONTROL, control | DEC_ENABLE | FE_ENABLE);
    u_fe.run_to(p("stop"));
    core_wait(200);

    expect_reg("SAMPLE_COUNT", SAMPLE_COUNT, p("sample_count"));
    expect_reg("TRK_RUNNING", STATUS, 32'hF00, 32'hF00);
    check_channels("tracking");
    expect_reg("FLIPS, one a symbol from channel 0", FLIPS, p("flips"));

    // a channel stops at its next sample once its TRK_ENABLE bit clears
    reg_read(ch_status(3, 0), epochs);
    reg_write(CONTROL, (control & ~32'h800) | FE_ENABLE);
    u_fe.run_to(p("stop") + 16 * 8);
    core_wait(200);
    expect_reg("TRK_RUNNING after clearing channel 3", STATUS, 32'h700, 32'hF00);
    expect_reg("channel 3 CH_EPOCHS after it stopped", ch_status(3, 0), epochs);
    expect_reg("channel 3 CH_PROMPT_I after it stopped", ch_status(3, 12), p("ch3_prompt_i"));
  endtask

  // An INJECT write to a full FIFO is answered as the decoder takes a symbol, so the answers show
  // its pace. Eight symbols wait while DEC_ENABLE is 0, and the decoder is then enabled.
  task automatic paced_steps(output longint unsigned answered [6]);
    longint unsigned enabled;

    reg_write(CONTROL, DEC_INJECT);
    for (int i = 0; i < 8; i++) reg_write(INJECT, 32'(i));

    // one turn for the clear after DEC_RESTART
    core_wait(64);
    reg_write(CONTROL, DEC_ENABLE | DEC_INJECT);
    enabled = u_axi.write_response_cycle;
    for (int i = 0; i < 6; i++) begin
      reg_write(INJECT, 32'(i));
      answered[i] = u_axi.write_response_cycle - enabled;
    end

    // seven steps in all, after which the FIFO is empty
    core_wait(1000);
  endtask

  // 4. injected symbols through the decoder, framer, matcher and queue
  task automatic run_dec();
    logic [31:0] data;
    realtime rise_time;
    realtime change_time;
    int base;

    load_params("tests/cases/dec.txt");
    $readmemh("tests/cases/dec_region.hex", words_a);
    $readmemh("tests/cases/dec_symbols.hex", symbols);
    $readmemh("tests/cases/dec_queue.hex", words_b);
    watchdog_limit = 8.0e6;
    bring_up();

    // the front end has no part here, and its clock costs simulation time
    u_fe.stop();

    window_load(0, REGION_TABLE, 0, 256);
    window_compare("region table", 0, REGION_TABLE, 0, 256);

    // Every step short of the traceback depth makes two turns and two survivor writes and puts out
    // no bit, so the first step after DEC_RESTART must keep the pace of a later one.
    begin
      longint unsigned first [6];
      longint unsigned later [6];

      reg_write(DEC_CONFIG, 32'h0000_0023);
      reg_write(COMMAND, DEC_RESTART);
      paced_steps(first);
      paced_steps(later);
      for (int i = 0; i < 6; i++)
        check($sformatf("first step after DEC_RESTART: INJECT write %0d answered, in axi_clk cycles after DEC_ENABLE", i),
              32'(later[i]), 32'(first[i]));
      check_true($sformatf("a step of %0d axi_clk cycles takes two turns and under 400 core_clk cycles",
                           later[4] - later[2]), later[4] - later[2] >= 64 && later[4] - later[2] < 200);
      expect_reg("DECODED_BITS after 14 steps", DECODED_BITS, 0);
    end
    reg_write(CONTROL, DEC_ENABLE | DEC_INJECT);

    // DECODED_BITS is read up to a few thousand bits here. The bits run takes it past 2^17 in 23
    // million core cycles and is kept out of CI.

    // A: a full-scale report that matches entry 5; wake_irq only once the queue shows it
    reg_write(DEC_CONFIG, p("a_config"));
    reg_write(COMMAND, DEC_RESTART);
    inject(0, p("a_found_at") + 1);
    wake_order("report A", p("a_queue_before"), p("a_wake_status"), rise_time, change_time);
    inject(p("a_found_at") + 1, p("a_symbols") - p("a_found_at") - 1);
    wait_for("report A decoded", DECODED_BITS, 32'hFFFF_FFFF, p("a_decoded_bits"), 20000, data);
    check_decoder("report A", "a_");
    expect_reg("report A EVENTS", EVENTS, WAKE | CRC_PASS);
    check("report A wake_irq", 1, wake_irq);
    for (int i = 0; i < 9; i++) expect_reg($sformatf("report A QUEUE_DATA read %0d", i), QUEUE_DATA, words_b[i]);
    expect_reg("QUEUE_STATUS after reading", QUEUE_STATUS, p("a_locked_status"));
    expect_reg("QUEUE_LOCKED", STATUS, QUEUE_LOCKED, QUEUE_LOCKED | QUEUE_FULL);
    reg_write(EVENTS, WAKE | CRC_PASS);
    core_wait(4);
    check("wake_irq after clearing WAKE", 0, wake_irq);
    expect_reg("EVENTS after clearing", EVENTS, 0);
    reg_write(COMMAND, QUEUE_POP);
    expect_reg("QUEUE_STATUS after QUEUE_POP", QUEUE_STATUS, p("a_popped_status"));
    expect_reg("QUEUE_DATA of an empty queue", QUEUE_DATA, 0);
    expect_reg("QUEUE_STATUS after reading an empty queue", QUEUE_STATUS, p("a_popped_status"));

    // B: noisy soft symbols of an inverted type 44 report that matches nothing
    base = p("a_symbols");
    reg_write(DEC_CONFIG, p("b_config"));
    reg_write(COMMAND, DEC_RESTART);
    expect_reg("DECODED_BITS after DEC_RESTART", DECODED_BITS, 0);
    inject(base, p("b_symbols"));
    wait_for("report B decoded", DECODED_BITS, 32'hFFFF_FFFF, p("b_decoded_bits"), 20000, data);
    check_decoder("report B", "b_");
    expect_reg("report B EVENTS", EVENTS, CRC_PASS);
    check("report B wake_irq", 0, wake_irq);
    for (int i = 0; i < 8; i++)
      expect_reg($sformatf("report B QUEUE_DATA word %0d", i), QUEUE_DATA, words_b[9 + i]);
    reg_write(COMMAND, QUEUE_POP);
    reg_write(EVENTS, CRC_PASS);

    // C: pairing one symbol late with FLIP_SYMBOLS at 40; flipping is turned off once a branch
    // has decoded after an odd number of flips, and the message then decodes
    base += p("b_symbols");
    reg_write(DEC_CONFIG, p("c_config"));
    reg_write(COMMAND, DEC_RESTART);
    inject(base, p("c_switch"));
    wait_for("message C before the flips stop", DECODED_BITS, 32'hFFFF_FFFF, p("c_switch_bits"), 20000, data);
    expect_reg("message C BRANCH_OFFSET before the flips stop", STATUS, 32'h8, 32'h8);
    reg_write(DEC_CONFIG, p("c_config_off"));
    inject(base + p("c_switch"), p("c_symbols") - p("c_switch"));
    wait_for("message C decoded", DECODED_BITS, 32'hFFFF_FFFF, p("c_decoded_bits"), 20000, data);
    check_decoder("message C", "c_");
    expect_reg("message C EVENTS", EVENTS, CRC_PASS);

    $readmemh("tests/cases/dec_survivor.hex", words_a);
    window_compare("survivor history", 0, SURVIVOR, 0, 512);
    reg_write(EVENTS, CRC_PASS);

    // D: weak last bits, where two states tie for the smallest metric and only the traceback from
    // the lower one gives the message
    base += p("c_symbols");
    reg_write(DEC_CONFIG, p("d_config"));
    reg_write(COMMAND, DEC_RESTART);
    inject(base, p("d_symbols"));
    wait_for("message D decoded", DECODED_BITS, 32'hFFFF_FFFF, p("d_decoded_bits"), 20000, data);
    check_decoder("message D", "d_");
    expect_reg("message D EVENTS", EVENTS, CRC_PASS);
    reg_write(EVENTS, CRC_PASS);

    // E: reports joined on the second bit of a message at the reset DEC_CONFIG; the correct pairing
    // must hold past 1,000 symbols to the first CRC pass, and never flip in over 2,000 symbols
    base += p("d_symbols");
    reg_write(DEC_CONFIG, p("e_config"));
    reg_write(COMMAND, DEC_RESTART);
    inject(base, p("e_before_pass"));
    wait_for("stream E before its first pass", DECODED_BITS, 32'hFFFF_FFFF, p("e_before_decoded_bits"), 20000, data);
    check_decoder("stream E before its first pass", "e_before_");
    expect_reg("stream E EVENTS before its first pass", EVENTS, 0);
    inject(base + p("e_before_pass"), p("e_symbols") - p("e_before_pass"));
    wait_for("stream E decoded", DECODED_BITS, 32'hFFFF_FFFF, p("e_decoded_bits"), 20000, data);
    check_decoder("stream E", "e_");
    expect_reg("stream E EVENTS", EVENTS, CRC_PASS);
    reg_write(EVENTS, CRC_PASS);

    // F: FLIP_SYMBOLS is one above the symbols up to the CRC pass, and the next symbol already waits
    // in the FIFO. The pass must clear the flip counter before that symbol counts.
    base += p("e_symbols");
    reg_write(DEC_CONFIG, p("f_config"));
    reg_write(COMMAND, DEC_RESTART);
    inject(base, p("f_symbols"));
    wait_for("message F decoded", DECODED_BITS, 32'hFFFF_FFFF, p("f_decoded_bits"), 20000, data);
    check_decoder("message F", "f_");
    expect_reg("message F EVENTS", EVENTS, CRC_PASS);
  endtask

  // 5. each reset alone, in mid-traffic, with an access in the first cycle after it ends

  // Holds core_rst_n low for eight axi_clk cycles while a monitor checks that no ready is high
  // once core logic can be in reset; the caller's access waits through it.
  task automatic core_reset_pulse(input realtime asserted_at);
    realtime released_at;

    if (core_rst_n) begin
      core_rst_n = 1'b0;
      asserted_at = $realtime;
    end
    fork
      begin
        // core logic is in reset from the sixth core_clk edge after assertion at the latest
        while ($realtime < asserted_at + 6.5 * core_period) @(posedge axi_clk);
        while (!core_rst_n || $realtime < released_at + 5.5 * core_period) begin
          @(posedge axi_clk);
          if (s_axi_awready || s_axi_wready || s_axi_arready)
            fail("a ready was high while core logic was in reset");
        end
      end
      begin
        released_at = 0.0;
        axi_wait(8);
        #(3.0);
        released_at = $realtime;
        core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic core_reset_with_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    realtime released_at;

    fork
      core_reset_pulse(0.0);
      begin
        axi_wait(4);
        u_axi.read(address, data, response);
      end
      begin
        @(posedge core_rst_n);
        released_at = $realtime;
      end
    join
    check({name, ": response of the read held through the core reset"}, {30'd0, OKAY}, {30'd0, response});
    check({name, ": data of the read held through the core reset"}, expected, data);
    check_true($sformatf("%s: read accepted %0.1f ns after the core reset ended", name,
                         u_axi.read_accept_time - released_at),
               u_axi.read_accept_time - released_at < 13.0 * core_period);
  endtask

  task automatic core_reset_with_write(input string name, input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    realtime released_at;

    fork
      core_reset_pulse(0.0);
      begin
        axi_wait(4);
        u_axi.write(address, value, response);
      end
      begin
        @(posedge core_rst_n);
        released_at = $realtime;
      end
    join
    check({name, ": response of the write held through the core reset"}, {30'd0, OKAY}, {30'd0, response});
    check_true($sformatf("%s: write accepted %0.1f ns after the core reset ended", name,
                         u_axi.write_accept_time - released_at),
               u_axi.write_accept_time - released_at < 13.0 * core_period);
  endtask

  // a report's CRC starts the matcher, which holds the region table port for its 256 entries
  task automatic report_to_matcher(input string name);
    logic [31:0] data;

    inject(0, p("found_at"));
    wait_for({name, ": symbols decoded"}, DECODED_BITS, 32'hFFFF_FFFF, p("bits_before"), 20000, data);
    inject(p("found_at"), 1);
    wait_for({name, ": CRC pass"}, EVENTS, CRC_PASS, CRC_PASS, 4000, data);
  endtask

  task automatic run_reset();
    logic [31:0] data;
    logic [31:0] peak;
    logic [31:0] count_held;
    logic [31:0] count_after;
    logic [1:0] response;
    bit pending;
    realtime asserted_at;

    load_params("tests/cases/reset.txt");
    $readmemh("tests/cases/reset_symbols.hex", symbols);
    u_fe.load("tests/cases/fe_stream.hex", FE_STREAM_SAMPLES);
    watchdog_limit = 3.0e6;
    bring_up();
    u_fe.stop();

    // core reset during a window read of the region table while the matcher holds its port
    window_seek(REGION_TABLE, 10);
    reg_write(WINDOW_DATA, 32'h0000_0ABC);
    reg_write(DEC_CONFIG, p("dec_config"));
    reg_write(CONTROL, DEC_ENABLE | DEC_INJECT);
    window_seek(REGION_TABLE, 10);
    report_to_matcher("window read");
    fork
      u_axi.read(WINDOW_DATA, data, response);
      begin
        do @(posedge axi_clk); while (!(s_axi_arvalid && s_axi_arready));
        #(HOLD);
        core_rst_n = 1'b0;
        asserted_at = $realtime;
      end
    join
    check("window read cut by a core reset: response", {30'd0, SLVERR}, {30'd0, response});
    check("window read cut by a core reset: data", 0, data);
    fork
      core_reset_pulse(asserted_at);
      u_axi.read(WINDOW_ADDRESS, data, response);
    join
    check("WINDOW_ADDRESS read held through the core reset: response", {30'd0, OKAY}, {30'd0, response});
    check("WINDOW_ADDRESS after the core reset", 0, data);
    expect_reg("CRC_PASSES after the core reset", CRC_PASSES, 0);
    expect_reg("EVENTS after the core reset", EVENTS, 0);
    expect_reg("DEC_CONFIG kept through the core reset", DEC_CONFIG, p("dec_config"));

    // core reset during a window write, and a configuration write held through it
    window_seek(REGION_TABLE, 10);
    report_to_matcher("window write");
    expect_reg("CRC_PASSES after one report", CRC_PASSES, 1);
    fork
      u_axi.write(WINDOW_DATA, 32'h0000_1234, response);
      begin
        do @(posedge axi_clk); while (!(s_axi_awvalid && s_axi_awready));
        #(HOLD);
        core_rst_n = 1'b0;
        asserted_at = $realtime;
      end
    join
    check("window write cut by a core reset: response", {30'd0, SLVERR}, {30'd0, response});
    fork
      core_reset_pulse(asserted_at);
      u_axi.write(WINDOW_SELECT, 3, response);
    join
    check("WINDOW_SELECT write held through the core reset: response", {30'd0, OKAY}, {30'd0, response});
    expect_reg("WINDOW_SELECT written in the first cycle after the core reset", WINDOW_SELECT, 3);
    window_seek(REGION_TABLE, 10);
    expect_reg("region table word 10 after a write answered SLVERR", WINDOW_DATA, 32'h0000_0ABC);

    // requests after an odd and an even count, across core resets
    window_seek(SNAPSHOT, 0);
    reg_write(WINDOW_DATA, 32'h0101_0101);
    reg_write(WINDOW_DATA, 32'h0202_0202);
    reg_write(WINDOW_DATA, 32'h0303_0303);
    reg_write(ACQ_CONFIG, 32'h801);
    reg_write(CONTROL, ACQ_ENABLE);
    reg_write(COMMAND, ACQ_START);
    core_wait(1500);
    expect_reg("ACQ_BUSY before the core reset", STATUS, ACQ_BUSY, ACQ_BUSY);
    core_reset_with_write("window write after three", WINDOW_DATA, 32'h0404_0404);
    expect_reg("WINDOW_ADDRESS after one write", WINDOW_ADDRESS, 1);
    expect_reg("STATUS after a core reset in a search", STATUS, 0);
    expect_reg("ACQ_PASSES after a core reset in a search", ACQ_PASSES, 0);
    expect_reg("EVENTS after a core reset in a search", EVENTS, 0);
    expect_reg("CONTROL kept through the core reset", CONTROL, ACQ_ENABLE);
    window_seek(SNAPSHOT, 0);
    expect_reg("snapshot word 0 written once", WINDOW_DATA, 32'h0404_0404);
    expect_reg("snapshot word 1 kept", WINDOW_DATA, 32'h0202_0202);
    reg_write(CONTROL, 0);
    core_reset_with_read("window read after an even count", WINDOW_DATA, 32'h0404_0404);
    expect_reg("WINDOW_ADDRESS after one read", WINDOW_ADDRESS, 1);

    // bus reset in a search, with an INJECT write waiting on a full FIFO
    reg_write(FE_CONFIG, 32'h33);
    reg_write(ACQ_CODE, 32'h155);
    reg_write(LOOP_GAINS, 32'h0102_0304);
    reg_write(ch_config(2, 0), 32'h2AA);
    reg_write(ch_config(1, 8), 32'h1234_5678);
    reg_write(CONTROL, ACQ_ENABLE | DEC_INJECT);
    window_seek(SNAPSHOT, 100);
    for (int i = 0; i < 5; i++) reg_write(WINDOW_DATA, 32'h1000_0000 + i);
    for (int i = 0; i < 8; i++) reg_write(INJECT, i & 7);
    reg_write(COMMAND, ACQ_START);
    core_wait(2500);
    expect_reg("ACQ_PASSES in the first pass", ACQ_PASSES, 0);
    pending = 1'b1;
    fork
      begin
        u_axi.write(INJECT, 5, response);
        pending = 1'b0;
      end
      begin
        axi_wait(40);
        check_true("INJECT into a full FIFO waits", pending);
        u_axi.abandon = 1'b1;
        #(7.0);
        axi_rst_n = 1'b0;
        axi_wait(2);
        while (pending) axi_wait(1);
        for (int i = 0; i < 4; i++) begin
          @(posedge axi_clk);
          if (s_axi_awready || s_axi_wready || s_axi_arready) fail("a ready was high while the bus was in reset");
        end
        #(5.0);
        axi_rst_n = 1'b1;
        asserted_at = $realtime;
        u_axi.abandon = 1'b0;
      end
    join
    check_true("the INJECT write was abandoned by the bus reset", u_axi.abandoned);
    axi_wait(1);
    check_true("no write response after the bus reset", !s_axi_bvalid);
    u_axi.read(WINDOW_ADDRESS, data, response);
    check("read in the first cycle after the bus reset: response", {30'd0, OKAY}, {30'd0, response});
    check("WINDOW_ADDRESS kept through the bus reset", 105, data);
    check_true($sformatf("read accepted %0.1f ns after the bus reset ended", u_axi.read_accept_time - asserted_at),
               u_axi.read_accept_time - asserted_at < 6.0 * 2.0 * core_period);
    expect_reg("CONTROL after the bus reset", CONTROL, 0);
    expect_reg("FE_CONFIG after the bus reset", FE_CONFIG, 32'h0A);
    expect_reg("ACQ_CODE after the bus reset", ACQ_CODE, 32'h3FF);
    expect_reg("LOOP_GAINS after the bus reset", LOOP_GAINS, 32'h1010_1010);
    expect_reg("DEC_CONFIG after the bus reset", DEC_CONFIG, 32'h07D0_0030);
    expect_reg("CH_CODE 2 after the bus reset", ch_config(2, 0), 32'h3FF);
    expect_reg("CH_CODE_RATE 1 after the bus reset", ch_config(1, 8), 32'h8000_0000);

    // the search stops at the end of its pass and keeps its figures
    wait_for("search stop after the bus reset", STATUS, ACQ_BUSY, 0, 8000, data);
    expect_reg("ACQ_PASSES after the stop", ACQ_PASSES, 1);
    expect_reg("ACQ_DONE after the stop", EVENTS, 0, ACQ_DONE);
    reg_read(PEAK_POWER, peak);
    reg_write(COMMAND, ACQ_START);
    core_wait(100);
    expect_reg("ACQ_START ignored with ACQ_ENABLE low", STATUS, 0, ACQ_BUSY);
    expect_reg("PEAK_POWER kept", PEAK_POWER, peak);
    expect_reg("ACQ_PASSES kept", ACQ_PASSES, 1);

    // one more window write (six in all), an idle bus reset, then a window write in the first cycle
    reg_write(WINDOW_DATA, 32'h1000_0005);
    axi_wait(1);
    #(4.0);
    axi_rst_n = 1'b0;
    axi_wait(6);
    #(4.0);
    axi_rst_n = 1'b1;
    asserted_at = $realtime;
    axi_wait(1);
    u_axi.write(WINDOW_DATA, 32'h1000_0006, response);
    check("window write after the second bus reset: response", {30'd0, OKAY}, {30'd0, response});
    check_true($sformatf("write accepted %0.1f ns after the bus reset ended", u_axi.write_accept_time - asserted_at),
               u_axi.write_accept_time - asserted_at < 6.0 * 2.0 * core_period);
    expect_reg("WINDOW_ADDRESS after seven writes across a bus reset", WINDOW_ADDRESS, 107);
    window_seek(SNAPSHOT, 100);
    for (int i = 0; i < 7; i++) expect_reg($sformatf("snapshot word %0d", 100 + i), WINDOW_DATA, 32'h1000_0000 + i);

    // front-end reset alone during a capture
    u_fe.start();
    u_fe.cycles(16);
    axi_wait(1);
    reg_write(CONTROL, FE_ENABLE);
    reg_write(COMMAND, SNAP_START);
    expect_reg("SNAP_BUSY", STATUS, SNAP_BUSY, SNAP_BUSY);
    u_fe.cycles(600);
    #(2.0);
    fe_rst_n = 1'b0;
    u_fe.cycles(12);
    axi_wait(1);
    expect_reg("SNAP_ERROR after the front-end reset", EVENTS, SNAP_ERROR, SNAP_ERROR | SNAP_DONE);
    expect_reg("SNAP_BUSY after the front-end reset", STATUS, 0, SNAP_BUSY);
    reg_read(SAMPLE_COUNT, count_held);
    axi_wait(20);
    expect_reg("SAMPLE_COUNT held in the front-end reset", SAMPLE_COUNT, count_held);
    #(9.0);
    fe_rst_n = 1'b1;
    u_fe.cycles(16 * 40);
    axi_wait(1);
    reg_read(SAMPLE_COUNT, count_after);
    data = (count_after + 2046 - count_held) % 2046;
    check_true($sformatf("SAMPLE_COUNT advanced by %0d over 40 decimated periods after the front-end reset", data),
               data >= 38 && data <= 40);

    // core reset with samples arriving: the counter restarts and samples flow again
    core_reset_with_read("SAMPLE_COUNT after a core reset", CONTROL, FE_ENABLE);
    reg_read(SAMPLE_COUNT, count_held);
    check_true($sformatf("SAMPLE_COUNT %0d just after the core reset", count_held), count_held < 4);
    u_fe.cycles(16 * 40);
    axi_wait(1);
    reg_read(SAMPLE_COUNT, count_after);
    data = count_after - count_held;
    check_true($sformatf("SAMPLE_COUNT advanced by %0d over 40 decimated periods after the core reset", data),
               data >= 38 && data <= 41);
  endtask

  // 6. register map, protocol, and requests that meet on one register or memory
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] write_data;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_first;
    bit outcome [int];
    int first_set;
    bit monotone;
    logic [11:0] unlisted [12];

    watchdog_limit = 2.0e6;
    u_fe.load("tests/cases/fe_stream.hex", FE_STREAM_SAMPLES);
    bring_up();

    // reset values
    expect_reg("ID", ID, 32'h0DC2_0001);
    expect_reg("CONTROL reset", CONTROL, 0);
    expect_reg("FE_CONFIG reset", FE_CONFIG, 32'h0A);
    expect_reg("ACQ_CODE reset", ACQ_CODE, 32'h3FF);
    expect_reg("ACQ_DOPPLER_START reset", ACQ_DOPPLER_START, 0);
    expect_reg("ACQ_DOPPLER_STEP reset", ACQ_DOPPLER_STEP, 0);
    expect_reg("ACQ_CONFIG reset", ACQ_CONFIG, 32'h801);
    expect_reg("DEC_CONFIG reset", DEC_CONFIG, 32'h07D0_0030);
    expect_reg("LOOP_GAINS reset", LOOP_GAINS, 32'h1010_1010);
    for (int c = 0; c < 4; c++) begin
      expect_reg($sformatf("CH_CODE %0d reset", c), ch_config(c, 0), 32'h3FF);
      expect_reg($sformatf("CH_CARRIER %0d reset", c), ch_config(c, 4), 0);
      expect_reg($sformatf("CH_CODE_RATE %0d reset", c), ch_config(c, 8), 32'h8000_0000);
      expect_reg($sformatf("CH_START %0d reset", c), ch_config(c, 12), 0);
      expect_reg($sformatf("CH_EPOCHS %0d reset", c), ch_status(c, 0), 0);
    end
    expect_reg("STATUS reset", STATUS, 0);
    expect_reg("EVENTS reset", EVENTS, 0);
    expect_reg("ACQ_PASSES reset", ACQ_PASSES, 0);
    expect_reg("SAMPLE_COUNT reset", SAMPLE_COUNT, 0);
    expect_reg("CRC_PASSES reset", CRC_PASSES, 0);
    expect_reg("QUEUE_STATUS reset", QUEUE_STATUS, 0);
    expect_reg("QUEUE_DISCARDS reset", QUEUE_DISCARDS, 0);
    expect_reg("QUEUE_DROPS reset", QUEUE_DROPS, 0);
    expect_reg("MATCH reset", MATCH, 0);
    expect_reg("DECODED_BITS reset", DECODED_BITS, 0);
    expect_reg("FLIPS reset", FLIPS, 0);
    expect_reg("WINDOW_SELECT reset", WINDOW_SELECT, 0);
    expect_reg("WINDOW_ADDRESS reset", WINDOW_ADDRESS, 0);

    // every configuration register, one byte lane at a time
    begin
      logic [11:0] addresses [13];
      logic [31:0] widths [13];
      logic [31:0] resets [13];
      logic [31:0] expected;

      addresses = '{CONTROL, FE_CONFIG, ACQ_CODE, ACQ_DOPPLER_START, ACQ_DOPPLER_STEP, ACQ_CONFIG, DEC_CONFIG,
                    LOOP_GAINS, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h000};
      widths = '{32'h0000_FF3F, 32'hFF, 32'h3FF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'hFFF, 32'hFFFF_00FF, 32'h1F1F_1F1F,
                 32'h3FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7FF, 32'h0};
      resets = '{32'h0, 32'h0A, 32'h3FF, 32'h0, 32'h0, 32'h801, 32'h07D0_0030, 32'h1010_1010, 32'h3FF, 32'h0,
                 32'h8000_0000, 32'h0, 32'h0};
      for (int r = 0; r < 12; r++) begin
        for (int c = 0; c < (r < 8 ? 1 : 4); c++) begin
          logic [11:0] address;

          address = addresses[r] + 12'(16 * c);
          reg_write(address, 0);
          expected = 0;
          for (int b = 0; b < 4; b++) begin
            u_axi.write_strobe(address, 32'hFFFF_FFFF, 4'b0001 << b, response);
            expected = expected | (widths[r] & (32'hFF << (8 * b)));
            expect_reg($sformatf("register 0x%03h after byte lane %0d", address, b), address, expected);
          end
          reg_write(address, resets[r]);
        end
      end
    end

    // field widths: unlisted bits read as zero
    reg_write(FE_CONFIG, 32'hFFFF_FFFF);
    expect_reg("FE_CONFIG width", FE_CONFIG, 32'hFF);
    reg_write(ACQ_CODE, 32'hFFFF_FFFF);
    expect_reg("ACQ_CODE width", ACQ_CODE, 32'h3FF);
    reg_write(ACQ_DOPPLER_STEP, 32'hFFFF_FFFF);
    expect_reg("ACQ_DOPPLER_STEP width", ACQ_DOPPLER_STEP, 32'h00FF_FFFF);
    reg_write(ACQ_CONFIG, 32'hFFFF_FFFF);
    expect_reg("ACQ_CONFIG width", ACQ_CONFIG, 32'hFFF);
    reg_write(DEC_CONFIG, 32'hFFFF_FFFF);
    expect_reg("DEC_CONFIG width", DEC_CONFIG, 32'hFFFF_00FF);
    reg_write(LOOP_GAINS, 32'hFFFF_FFFF);
    expect_reg("LOOP_GAINS width", LOOP_GAINS, 32'h1F1F_1F1F);
    reg_write(ch_config(3, 12), 32'hFFFF_FFFF);
    expect_reg("CH_START width", ch_config(3, 12), 32'h7FF);
    reg_write(ch_config(3, 4), 32'hFFFF_FFFF);
    expect_reg("CH_CARRIER width", ch_config(3, 4), 32'hFFFF_FFFF);
    reg_write(WINDOW_SELECT, 32'hFFFF_FFFF);
    expect_reg("WINDOW_SELECT width", WINDOW_SELECT, 32'h7);
    reg_write(WINDOW_ADDRESS, 32'hFFFF_FFFF);
    expect_reg("WINDOW_ADDRESS width", WINDOW_ADDRESS, 32'h3FF);
    reg_write(CONTROL, 32'hFFFF_FFF0);
    expect_reg("CONTROL width", CONTROL, 32'h0000_FF30);
    reg_write(CONTROL, 0);

    // byte strobes on a configuration register
    reg_write(ACQ_DOPPLER_START, 32'h0012_3456);
    u_axi.write_strobe(ACQ_DOPPLER_START, 32'hAABB_CCDD, 4'b0010, response);
    check("strobed write response", {30'd0, OKAY}, {30'd0, response});
    expect_reg("ACQ_DOPPLER_START after a byte 1 write", ACQ_DOPPLER_START, 32'h0012_CC56);
    u_axi.write_strobe(LOOP_GAINS, 32'h0203_0405, 4'b1001, response);
    expect_reg("LOOP_GAINS after a byte 0 and 3 write", LOOP_GAINS, 32'h021F_1F05);
    u_axi.write_strobe(FE_CONFIG, 32'h0000_0011, 4'b0000, response);
    expect_reg("FE_CONFIG after a write with no strobe", FE_CONFIG, 32'hFF);

    // core registers act on a write whatever its strobes
    u_axi.write_strobe(WINDOW_ADDRESS, 32'h155, 4'b0000, response);
    expect_reg("WINDOW_ADDRESS written with no strobe", WINDOW_ADDRESS, 32'h155);
    reg_write(WINDOW_ADDRESS, 32'h3FF);

    // low address bits are ignored
    expect_reg("ID at 0x003", 12'h003, 32'h0DC2_0001);
    reg_write(ACQ_CODE | 12'h2, 32'h2A5);
    expect_reg("ACQ_CODE written at 0x00E", ACQ_CODE, 32'h2A5);

    // read-only registers ignore writes, write-only registers read as zero
    reg_write(ID, 0);
    expect_reg("ID after a write", ID, 32'h0DC2_0001);
    reg_write(ACQ_PASSES, 32'h55);
    expect_reg("ACQ_PASSES after a write", ACQ_PASSES, 0);
    reg_write(QUEUE_STATUS, 32'h3F);
    expect_reg("QUEUE_STATUS after a write", QUEUE_STATUS, 0);
    expect_reg("COMMAND reads as zero", COMMAND, 0);
    expect_reg("INJECT reads as zero", INJECT, 0);
    expect_reg("QUEUE_DATA of an empty queue", QUEUE_DATA, 0);
    expect_reg("QUEUE_STATUS after reading an empty queue", QUEUE_STATUS, 0);

    // unlisted addresses answer SLVERR with zero data and change nothing
    unlisted = '{12'h024, 12'h03C, 12'h080, 12'h0FC, 12'h14C, 12'h1FC, 12'h224, 12'h23C, 12'h2FC, 12'h310, 12'h400,
                 12'hFFC};
    foreach (unlisted[i]) begin
      u_axi.read(unlisted[i], data, response);
      check($sformatf("read of unlisted 0x%03h: response", unlisted[i]), {30'd0, SLVERR}, {30'd0, response});
      check($sformatf("read of unlisted 0x%03h: data", unlisted[i]), 0, data);
      u_axi.write(unlisted[i], 32'hFFFF_FFFF, response);
      check($sformatf("write of unlisted 0x%03h: response", unlisted[i]), {30'd0, SLVERR}, {30'd0, response});
    end
    expect_reg("LOOP_GAINS after writes to unlisted addresses", LOOP_GAINS, 32'h021F_1F05);
    expect_reg("CH_CODE 0 after writes to unlisted addresses", ch_config(0, 0), 32'h3FF);
    expect_reg("EVENTS after writes to unlisted addresses", EVENTS, 0);
    expect_reg("WINDOW_ADDRESS after writes to unlisted addresses", WINDOW_ADDRESS, 32'h3FF);

    // write address and data in either order, and responses held until taken
    u_axi.write_ordered(ch_config(1, 4), 32'h1357_9BDF, 4'hF, 3, response);
    check("write with data after address: response", {30'd0, OKAY}, {30'd0, response});
    expect_reg("CH_CARRIER 1 written data after address", ch_config(1, 4), 32'h1357_9BDF);
    u_axi.write_ordered(ch_config(1, 4), 32'h2468_ACE0, 4'hF, -3, response);
    check("write with address after data: response", {30'd0, OKAY}, {30'd0, response});
    expect_reg("CH_CARRIER 1 written address after data", ch_config(1, 4), 32'h2468_ACE0);
    u_axi.response_delay = 5;
    reg_write(ch_config(2, 4), 32'h0F0F_0F0F);
    expect_reg("CH_CARRIER 2 read with rready held low", ch_config(2, 4), 32'h0F0F_0F0F);
    expect_reg("STATUS read with rready held low", STATUS, 0);
    u_axi.response_delay = 0;

    // a read waits while the slave holds half a write
    fork
      u_axi.write_ordered(ACQ_CODE, 32'h1C3, 4'hF, 6, response);
      begin
        axi_wait(1);
        u_axi.read(ACQ_CODE, data, read_response);
      end
    join
    check("read behind a half-received write returns the written value", 32'h1C3, data);
    fork
      u_axi.write_ordered(ACQ_CODE, 32'h2D4, 4'hF, 6, response);
      u_axi.read(ACQ_CODE, data, read_response);
    join
    check("read arriving with only a write address is served first", 32'h1C3, data);
    expect_reg("ACQ_CODE after the write that followed the read", ACQ_CODE, 32'h2D4);

    // the memory window: byte mask, the split at 512, address wrap and aliasing
    window_seek(SNAPSHOT, 7);
    reg_write(WINDOW_DATA, 32'h1122_3344);
    window_seek(SNAPSHOT, 7);
    u_axi.write_strobe(WINDOW_DATA, 32'hAABB_CCDD, 4'b0101, response);
    check("strobed window write: response", {30'd0, OKAY}, {30'd0, response});
    window_seek(SNAPSHOT, 7);
    expect_reg("snapshot word 7 after a strobed write", WINDOW_DATA, 32'h11BB_33DD);
    for (int select = 0; select < 2; select++) begin
      window_seek(select, 511);
      reg_write(WINDOW_DATA, 32'h5110_0000 + select);
      reg_write(WINDOW_DATA, 32'h5120_0000 + select);
      window_seek(select, 0);
      reg_write(WINDOW_DATA, 32'h5000_0000 + select);
      window_seek(select, 511);
      expect_reg($sformatf("memory %0d word 511", select), WINDOW_DATA, 32'h5110_0000 + select);
      expect_reg($sformatf("memory %0d word 512", select), WINDOW_DATA, 32'h5120_0000 + select);
      window_seek(select, 0);
      expect_reg($sformatf("memory %0d word 0", select), WINDOW_DATA, 32'h5000_0000 + select);
    end
    window_seek(POWER_MAP, 1023);
    reg_write(WINDOW_DATA, 32'h7777_1023);
    expect_reg("WINDOW_ADDRESS wraps to 0", WINDOW_ADDRESS, 0);
    window_seek(SURVIVOR, 5);
    reg_write(WINDOW_DATA, 32'h5005_0005);
    window_seek(SURVIVOR, 517);
    expect_reg("survivor history word 517 is word 5", WINDOW_DATA, 32'h5005_0005);
    window_seek(MESSAGE_QUEUE, 500);
    reg_write(WINDOW_DATA, 32'h5000_0500);
    window_seek(MESSAGE_QUEUE, 1012);
    expect_reg("message queue word 1012 is word 500", WINDOW_DATA, 32'h5000_0500);
    window_seek(REGION_TABLE, 3);
    reg_write(WINDOW_DATA, 32'h0000_0003);
    for (int k = 1; k < 4; k++) begin
      window_seek(REGION_TABLE, 3 + 256 * k);
      expect_reg($sformatf("region table word %0d is word 3", 3 + 256 * k), WINDOW_DATA, 32'h0000_0003);
    end
    for (int select = 5; select < 8; select++) begin
      window_seek(select, 0);
      u_axi.read(WINDOW_DATA, data, response);
      check($sformatf("window read of select %0d: response", select), {30'd0, SLVERR}, {30'd0, response});
      check($sformatf("window read of select %0d: data", select), 0, data);
      u_axi.write(WINDOW_DATA, 32'h1, response);
      check($sformatf("window write of select %0d: response", select), {30'd0, SLVERR}, {30'd0, response});
      expect_reg($sformatf("WINDOW_ADDRESS after SLVERR accesses of select %0d", select), WINDOW_ADDRESS, 0);
    end

    // a write and a read in the same cycle: the write is served first
    u_axi.write_and_read(ACQ_CODE, 32'h0F1, ACQ_CODE, write_response, data, read_response, write_first);
    check("same-cycle ACQ_CODE write response", {30'd0, OKAY}, {30'd0, write_response});
    check("same-cycle ACQ_CODE read sees the write", 32'h0F1, data);
    check_true("same-cycle ACQ_CODE write answered first", write_first);
    u_axi.write_and_read(WINDOW_ADDRESS, 32'd77, WINDOW_ADDRESS, write_response, data, read_response, write_first);
    check("same-cycle WINDOW_ADDRESS read sees the write", 77, data);
    check_true("same-cycle WINDOW_ADDRESS write answered first", write_first);
    window_seek(SNAPSHOT, 20);
    reg_write(WINDOW_DATA, 32'h2020_2020);
    reg_write(WINDOW_DATA, 32'h2121_2121);
    window_seek(SNAPSHOT, 20);
    u_axi.write_and_read(WINDOW_DATA, 32'hA0A0_A0A0, WINDOW_DATA, write_response, data, read_response, write_first);
    check("same-cycle WINDOW_DATA write response", {30'd0, OKAY}, {30'd0, write_response});
    check("same-cycle WINDOW_DATA read returns the next word", 32'h2121_2121, data);
    check_true("same-cycle WINDOW_DATA write answered first", write_first);
    expect_reg("WINDOW_ADDRESS after a same-cycle write and read", WINDOW_ADDRESS, 22);
    window_seek(SNAPSHOT, 20);
    expect_reg("snapshot word 20 after the same-cycle write", WINDOW_DATA, 32'hA0A0_A0A0);

    // commands that must be ignored
    reg_write(COMMAND, ACQ_START | SNAP_START);
    core_wait(20);
    expect_reg("ACQ_START and SNAP_START ignored while disabled", STATUS, 0, ACQ_BUSY | SNAP_BUSY);
    expect_reg("ACQ_PASSES after an ignored ACQ_START", ACQ_PASSES, 0);

    // one COMMAND write starts a capture and a search; clearing both enables in the preload ends
    // the search at once without ACQ_DONE and the capture with SNAP_ERROR
    reg_write(CONTROL, FE_ENABLE | ACQ_ENABLE);
    reg_write(COMMAND, ACQ_START | SNAP_START);
    expect_reg("ACQ_BUSY and SNAP_BUSY from one COMMAND write", STATUS, ACQ_BUSY | SNAP_BUSY, ACQ_BUSY | SNAP_BUSY);
    reg_write(CONTROL, 0);
    core_wait(8);
    expect_reg("search and capture ended by clearing the enables", STATUS, 0, ACQ_BUSY | SNAP_BUSY);
    expect_reg("EVENTS after ending a search in its preload", EVENTS, SNAP_ERROR);
    reg_write(EVENTS, SNAP_ERROR);

    // SNAP_ERROR when FE_ENABLE falls in a capture, and its clear
    reg_write(CONTROL, FE_ENABLE);
    reg_write(COMMAND, SNAP_START);
    expect_reg("SNAP_BUSY", STATUS, SNAP_BUSY, SNAP_BUSY);
    reg_write(CONTROL, 0);
    core_wait(8);
    expect_reg("SNAP_ERROR after FE_ENABLE fell", EVENTS, SNAP_ERROR);
    expect_reg("SNAP_BUSY after FE_ENABLE fell", STATUS, 0, SNAP_BUSY);
    reg_write(EVENTS, 32'hFFFF_FFEF);
    expect_reg("SNAP_ERROR kept by a clear of other bits", EVENTS, SNAP_ERROR);
    reg_write(EVENTS, SNAP_ERROR);
    expect_reg("SNAP_ERROR cleared", EVENTS, 0);

    // A front-end reset sets SNAP_ERROR while a write clears it, over a sweep of offsets. Any
    // offset ends set or clear; the result may change only once, from clear to set.
    reg_write(CONTROL, FE_ENABLE);
    for (int offset = -8; offset <= 8; offset++) begin
      realtime accepted_at;
      realtime planned;

      reg_write(COMMAND, SNAP_START);
      planned = $realtime - HOLD + 12.0 * core_period;
      fork
        begin
          axi_wait(5);
          u_axi.write(EVENTS, SNAP_ERROR, response);
        end
        begin
          #(planned + offset * core_period + 3.0 - $realtime);
          fe_rst_n = 1'b0;
        end
      join
      check_true($sformatf("sweep write accepted at the planned edge (%0.1f, %0.1f)", u_axi.write_accept_time,
                           planned), u_axi.write_accept_time - planned < 0.01 && planned - u_axi.write_accept_time < 0.01);
      axi_wait(4);
      reg_read(EVENTS, data);
      outcome[offset] = data[4];
      expect_reg("SNAP_BUSY after the front-end reset", STATUS, 0, SNAP_BUSY);
      fe_rst_n = 1'b1;
      u_fe.cycles(12);
      axi_wait(1);
      reg_write(EVENTS, SNAP_ERROR);
    end
    first_set = 99;
    monotone = 1'b1;
    for (int offset = -8; offset <= 8; offset++) begin
      if (outcome[offset] && first_set == 99) first_set = offset;
      if (!outcome[offset] && first_set != 99) monotone = 1'b0;
    end
    $display("set and clear sweep: SNAP_ERROR first stays set at offset %0d core cycles", first_set);
    check_true("set and clear sweep changes once, from clear to set", monotone);
    check_true("set and clear sweep sees both outcomes", !outcome[-8] && outcome[8]);
  endtask

  // 7. a full queue: 64 unmatched reports, a subscribed one, a locked head and pops meeting arrivals
  task automatic run_queue();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] discards;
    realtime rise_time;
    realtime change_time;
    realtime injected_at;
    int report;
    int subscribed;
    int offset;
    int delay;
    int outcomes [int];
    longint unsigned arrival_cycles;

    load_params("tests/cases/queue.txt");
    $readmemh("tests/cases/queue_region.hex", words_a);
    $readmemh("tests/cases/queue_symbols.hex", symbols);
    watchdog_limit = 8.0e6;
    bring_up();

    // the front end has no part here, and its clock costs simulation time
    u_fe.stop();

    subscribed = p("subscribed");
    window_load(0, REGION_TABLE, 0, 256);
    reg_write(DEC_CONFIG, p("config"));
    reg_write(CONTROL, DEC_ENABLE | DEC_INJECT);
    reg_write(COMMAND, DEC_RESTART);

    // 64 reports that match nothing fill the queue
    inject(0, p($sformatf("found_at_%0d", subscribed - 1)) + 1);
    wait_for("64 reports", CRC_PASSES, 32'hFFFF_FFFF, p("full_crc_passes"), 20000, data);
    core_wait(400);
    expect_reg("QUEUE_STATUS with 64 reports", QUEUE_STATUS, p("full_status"));
    expect_reg("QUEUE_FULL", STATUS, QUEUE_FULL, QUEUE_FULL | QUEUE_LOCKED);
    expect_reg("EVENTS with 64 reports", EVENTS, CRC_PASS);
    expect_reg("QUEUE_DISCARDS with 64 reports", QUEUE_DISCARDS, 0);
    check("wake_irq with 64 unmatched reports", 0, wake_irq);

    // the subscribed report on a full queue: the oldest is discarded, the report kept, WAKE set
    offset = p($sformatf("found_at_%0d", subscribed - 1)) + 1;
    inject(offset, p($sformatf("found_at_%0d", subscribed)) - offset);
    wait_for("symbols before the subscribed report", DECODED_BITS, 32'hFFFF_FFFF,
             p($sformatf("bits_before_%0d", subscribed)), 20000, data);
    inject(p($sformatf("found_at_%0d", subscribed)), 1);
    injected_at = $realtime;
    wake_order("subscribed report on a full queue", p("full_status"), p("wake_status"), rise_time, change_time);
    arrival_cycles = longint'((change_time - injected_at) / (2.0 * core_period));
    expect_reg("QUEUE_DISCARDS after the subscribed report", QUEUE_DISCARDS, p("wake_discards"));
    expect_reg("MATCH", MATCH, p("match"));
    expect_reg("EVENTS after the subscribed report", EVENTS, WAKE | QUEUE_LOSS | CRC_PASS);
    check("wake_irq after the subscribed report", 1, wake_irq);
    reg_write(EVENTS, WAKE | QUEUE_LOSS | CRC_PASS);

    // a locked head: the next report fills the queue, the one after is dropped
    $readmemh("tests/cases/queue_head.hex", words_b);
    reg_write(COMMAND, QUEUE_POP);
    expect_reg("head word 0", QUEUE_DATA, words_b[0]);
    expect_reg("QUEUE_STATUS with a locked head", QUEUE_STATUS, p("locked_status"));
    offset = p($sformatf("found_at_%0d", subscribed)) + 1;
    inject(offset, p($sformatf("found_at_%0d", subscribed + 2)) + 1 - offset);
    wait_for("two more reports", CRC_PASSES, 32'hFFFF_FFFF, p("drop_crc_passes"), 20000, data);
    core_wait(400);
    expect_reg("QUEUE_DROPS", QUEUE_DROPS, p("drops"));
    expect_reg("QUEUE_DISCARDS after a drop", QUEUE_DISCARDS, p("drop_discards"));
    expect_reg("EVENTS after a drop", EVENTS, QUEUE_LOSS | CRC_PASS);
    check("wake_irq after unmatched reports", 0, wake_irq);
    for (int i = 1; i < 8; i++) expect_reg($sformatf("head word %0d", i), QUEUE_DATA, words_b[i]);
    expect_reg("QUEUE_STATUS after the drop", QUEUE_STATUS, p("drop_status"));
    $readmemh("tests/cases/queue_memory.hex", words_a);
    window_compare("message queue memory", 0, MESSAGE_QUEUE, 0, 512);
    reg_write(COMMAND, QUEUE_POP);
    expect_reg("QUEUE_STATUS after the pop", QUEUE_STATUS, p("final_status"));
    reg_write(EVENTS, QUEUE_LOSS | CRC_PASS);

    // A pop and an arriving report near the same cycle, swept over the pop's delay. Pop first
    // keeps the count at 64 without a discard; arrival first discards and the pop leaves 63.
    report = subscribed + 3;
    delay = int'(arrival_cycles) - 4;
    while (report < p("reports")) begin
      reg_read(QUEUE_STATUS, status);
      reg_read(QUEUE_DISCARDS, discards);
      offset = p($sformatf("found_at_%0d", report - 1)) + 1;
      inject(offset, p($sformatf("found_at_%0d", report)) - offset);
      wait_for("symbols before a report", DECODED_BITS, 32'hFFFF_FFFF, p($sformatf("bits_before_%0d", report)),
               20000, data);
      if (status[6:0] < 64) begin
        inject(p($sformatf("found_at_%0d", report)), 1);
        core_wait(600);
        expect_reg("QUEUE_STATUS count after a refill", QUEUE_STATUS, status[6:0] + 1, 32'h7F);
      end else begin
        inject(p($sformatf("found_at_%0d", report)), 1);
        axi_wait(delay);
        reg_write(COMMAND, QUEUE_POP);
        core_wait(600);
        reg_read(QUEUE_STATUS, data);
        reg_read(QUEUE_DISCARDS, status);
        if (data[6:0] == 64 && status == discards) outcomes[delay] = 0;
        else if (data[6:0] == 63 && status == discards + 1) outcomes[delay] = 1;
        else fail($sformatf("pop against arrival at delay %0d: count %0d, discards %0d from %0d", delay, data[6:0],
                            status, discards));
        delay++;
      end
      report++;
    end
    begin
      bit seen_late;
      bit seen_early;
      bit ordered;

      seen_late = 1'b0;
      seen_early = 1'b0;
      ordered = 1'b1;
      foreach (outcomes[d]) begin
        $display("pop against arrival: pop %0d axi_clk cycles after the last symbol, %s first", d,
                 outcomes[d] ? "arrival" : "pop");
        if (outcomes[d]) seen_late = 1'b1;
        else begin
          seen_early = 1'b1;
          if (seen_late) ordered = 1'b0;
        end
      end
      check_true("pop against arrival changes once, from pop first to arrival first", ordered);
      check_true("pop against arrival sweep sees pop first", seen_early);
      check_true("pop against arrival sweep sees arrival first", seen_late);
    end
  endtask

  // 8. the workload: a two-bin search with four channels tracking, timed pass by pass
  task automatic run_workload();
    logic [31:0] data;
    logic [31:0] control;
    logic [31:0] last;
    logic [31:0] pass_cycles;
    logic [1:0] response;
    longint unsigned old_at;
    longint unsigned poll_at;
    longint unsigned poll_period;
    real change_at;
    real previous_change;
    real shortest;
    real longest;
    longint figure;
    int changes;

    load_params("tests/cases/workload.txt");
    $readmemh("tests/cases/workload_snapshot.hex", words_a);
    $readmemh("tests/cases/workload_map.hex", words_b);
    u_fe.load("tests/cases/fe_stream.hex", FE_STREAM_SAMPLES);
    watchdog_limit = 12.0e6;
    bring_up();

    window_load(0, SNAPSHOT, 0, 819);
    reg_write(ACQ_CODE, p("acq_code"));
    reg_write(ACQ_DOPPLER_START, p("doppler_start"));
    reg_write(ACQ_DOPPLER_STEP, p("doppler_step"));
    reg_write(ACQ_CONFIG, p("acq_config"));
    control = p("control") | ACQ_ENABLE | DEC_ENABLE;
    configure_channels();
    reg_write(CONTROL, control);
    reg_write(COMMAND, 32'hF0);
    u_fe.align();
    core_wait(64);
    reg_write(CONTROL, control | FE_ENABLE);
    fork
      u_fe.run_to(p("stop"));
    join_none
    reg_write(COMMAND, ACQ_START);

    // ACQ_PASSES polled back to back, each change placed midway between two polls, times each pass
    // from its start to the next one's. The last pass runs to its final dump, which no register
    // shows, so ACQ_PASS_CYCLES stands for it.
    last = 0;
    old_at = core_cycles;
    changes = 0;
    longest = 0.0;
    shortest = 1.0e9;
    poll_period = 0;
    previous_change = 0.0;
    while (last < p("passes")) begin
      u_axi.read(ACQ_PASSES, data, response);
      poll_at = longint'(u_axi.read_accept_time / core_period);
      if (data != last) begin
        if (data != last + 1) fail($sformatf("ACQ_PASSES went from %0d to %0d between two polls", last, data));
        change_at = (real'(old_at) + real'(poll_at)) / 2.0;
        if (changes > 0) begin
          if (change_at - previous_change > longest) longest = change_at - previous_change;
          if (change_at - previous_change < shortest) shortest = change_at - previous_change;
        end
        previous_change = change_at;
        changes++;
        last = data;
      end
      if (poll_at - old_at > poll_period) poll_period = poll_at - old_at;
      old_at = poll_at;
      if (core_cycles > 3_000_000) begin
        fail("the search did not finish");
        break;
      end
    end
    wait_for("search end", EVENTS, ACQ_DONE, ACQ_DONE, 20000, data);
    check("ACQ_PASSES changes seen by polling", p("passes"), changes);
    check_search("workload search");
    reg_read(ACQ_PASS_CYCLES, pass_cycles);
    $display("workload: %0d passes, polled pass %0.1f to %0.1f cycles, poll period %0d cycles, ACQ_PASS_CYCLES %0d",
             changes, shortest, longest, poll_period, pass_cycles);
    check_true($sformatf("passes start 4,095 cycles apart: polled %0.1f to %0.1f", shortest, longest),
               shortest >= 4095.0 - real'(poll_period) && longest <= 4095.0 + real'(poll_period));
    check_true($sformatf("ACQ_PASS_CYCLES %0d covers the longest polled pass %0.1f", pass_cycles, longest),
               real'(pass_cycles + poll_period) >= longest);
    figure = pass_cycles;
    if (longint'(longest) > figure) figure = longint'(longest);
    $display("FIGURE pass_cycles %0d", figure);

    wait (u_fe.stopped);
    core_wait(200);
    expect_reg("SAMPLE_COUNT", SAMPLE_COUNT, p("sample_count"));
    check_channels("workload");
    // the last bin is 1 kHz off the signal, so its map is noise alone at the default shift
    window_compare("workload power map", 1, POWER_MAP, 0, 1023);

    // channel 0's symbols through the decoder: its first branches in the survivor history
    expect_reg("SYMBOL_PARITY", STATUS, p("symbol_parity") << 2, 32'h4);
    expect_reg("DECODED_BITS from channel 0", DECODED_BITS, 0);
    $readmemh("tests/cases/workload_survivor.hex", words_a);
    window_compare("survivor history from channel 0", 0, SURVIVOR, 0, p("survivor_words"));
  endtask

  // 9. acquisition to tracking on the live signal: capture, a one-bin search, then a channel started
  // at SNAP_T0 plus the peak phase with the bin's carrier, FE_CLK running throughout
  task automatic run_link();
    logic [31:0] data;
    logic [31:0] control;
    logic [31:0] snap_t0;
    logic [31:0] peak_phase;
    logic [31:0] peak_bin;
    logic [31:0] start_count;
    logic [31:0] carrier;
    logic [31:0] count;
    logic [31:0] sums [6];
    longint unsigned snap_at;
    longint early_power;
    longint prompt_power;
    longint late_power;
    int found;
    string fields [6];

    load_params("tests/cases/link.txt");
    u_fe.load("tests/cases/link_stream.hex", FE_STREAM_SAMPLES);
    watchdog_limit = 7.0e6;
    bring_up();

    reg_write(ACQ_CODE, p("code"));
    reg_write(ACQ_DOPPLER_START, p("doppler_start"));
    reg_write(ACQ_DOPPLER_STEP, p("doppler_step"));
    reg_write(ACQ_CONFIG, p("acq_config"));
    reg_write(ch_config(0, 0), p("code"));
    control = ACQ_ENABLE | 32'h100;
    reg_write(CONTROL, control);
    u_fe.align();
    core_wait(64);
    reg_write(CONTROL, control | FE_ENABLE);
    u_fe.start();

    // capture commanded halfway through a group, so that its first sample is known to a sample or two
    snap_at = 16 * p("snap_count") + 8;
    while (u_fe.presented < snap_at) u_fe.cycles(1);
    axi_wait(1);
    // Polling slows the simulation, so each wait first sits out the least time the spec allows.
    reg_write(COMMAND, SNAP_START);
    core_wait(155000);
    wait_for("capture", EVENTS, SNAP_DONE | SNAP_ERROR, SNAP_DONE, 10000, data);
    reg_write(COMMAND, ACQ_START);
    core_wait(130000);
    wait_for("search", EVENTS, ACQ_DONE, ACQ_DONE, 10000, data);

    // hand over from the ports alone
    reg_read(SNAP_T0, snap_t0);
    reg_read(PEAK_PHASE, peak_phase);
    reg_read(PEAK_BIN, peak_bin);
    start_count = (snap_t0 + peak_phase) % 2046;
    carrier = {24'(p("doppler_start") + peak_bin * p("doppler_step")), 8'd0};
    reg_write(ch_config(0, 4), carrier);
    reg_write(ch_config(0, 12), start_count);
    reg_write(COMMAND, 32'h10);
    reg_read(SAMPLE_COUNT, count);
    $display("link: SNAP_T0 %0d, PEAK_PHASE %0d, START_COUNT %0d, armed at count %0d", snap_t0, peak_phase,
             start_count, count);
    core_wait(37 * ((start_count + 2046 - count) % 2046 + 2046));

    // the search against the model, for the snapshot start that SNAP_T0 shows
    found = -1;
    for (int i = 0; i < p("cases"); i++)
      if (p($sformatf("t0_%0d", i)) == snap_t0) found = i;
    check_true($sformatf("SNAP_T0 %0d within two samples of the commanded count %0d", snap_t0, p("snap_count")),
               found >= 0);
    if (found >= 0) begin
      expect_reg("PEAK_POWER", PEAK_POWER, p($sformatf("peak_power_%0d", found)));
      check("PEAK_PHASE", p($sformatf("peak_phase_%0d", found)), peak_phase);
      check("PEAK_BIN", p($sformatf("peak_bin_%0d", found)), peak_bin);
      expect_reg("ACQ_PASSES", ACQ_PASSES, p($sformatf("passes_%0d", found)));
    end
    check("START_COUNT from SNAP_T0 and PEAK_PHASE", p("start_count"), start_count);
    check("tracking carrier word from the bin's", p("carrier_word"), carrier);

    // one epoch on the live signal: the model's dump, and prompt power well above early and late
    wait_for("first epoch", ch_status(0, 0), 32'hFFFF_FFFF, 1, 10000, data);
    expect_reg("TRK_RUNNING", STATUS, 32'h100, 32'hF00);
    fields = '{"early_i", "early_q", "prompt_i", "prompt_q", "late_i", "late_q"};
    for (int k = 0; k < 6; k++) begin
      reg_read(ch_status(0, 4 + 4 * k), sums[k]);
      check({"first dump ", fields[k]}, p(fields[k]), sums[k]);
    end
    expect_reg("CH_CARRIER_WORD", ch_status(0, 28), p("carrier_word"));
    expect_reg("CH_CODE_WORD", ch_status(0, 32), p("code_word"));
    early_power = longint'($signed(sums[0])) ** 2 + longint'($signed(sums[1])) ** 2;
    prompt_power = longint'($signed(sums[2])) ** 2 + longint'($signed(sums[3])) ** 2;
    late_power = longint'($signed(sums[4])) ** 2 + longint'($signed(sums[5])) ** 2;
    $display("link: early, prompt and late power %0d, %0d, %0d", early_power, prompt_power, late_power);
    check_true($sformatf("prompt power %0d over twice early %0d and late %0d", prompt_power, early_power, late_power),
               prompt_power > 2 * early_power && prompt_power > 2 * late_power);
    u_fe.stop();
  endtask

  // 10. core resets swept across a channel dump that waits for the symbol selector

  // Channels 0 and 1 run 1,024 samples an epoch from counts 2 and 4. The selector sees channel 0 only
  // from its second dump, which must give no symbol, and then channel 1 from its second dump.
  localparam int SELECT_FIRST_START = 2;
  localparam int SELECT_SECOND_START = 4;
  localparam logic [31:0] SELECT_CONTROL = DEC_ENABLE | 32'h300;

  task automatic select_channel(input int channel, input bit fe_enable);
    reg_write(CONTROL, SELECT_CONTROL | (channel << 4) | (fe_enable ? FE_ENABLE : 32'h0));
  endtask

  task automatic select_pair(input string name);
    // the FIFO's write side leaves a core reset only on FE_CLK edges
    select_channel(2, 1'b0);
    u_fe.start();
    u_fe.cycles(4);
    u_fe.stop();

    reg_write(COMMAND, 32'h30);
    u_fe.align();
    core_wait(64);
    select_channel(2, 1'b1);
    u_fe.run_to(16 * (SELECT_SECOND_START + 1024));
    core_wait(64);
    select_channel(0, 1'b1);
    u_fe.run_to(16 * (SELECT_FIRST_START + 2048));
    core_wait(600);
    expect_reg({name, ": channel 0 CH_EPOCHS"}, ch_status(0, 0), 2);
    expect_reg({name, ": FLIPS after the first sum that the selector takes"}, FLIPS, 0);
    expect_reg({name, ": DECODED_BITS"}, DECODED_BITS, 0);

    select_channel(1, 1'b1);
    u_fe.run_to(16 * (SELECT_SECOND_START + 2048));
  endtask

  task automatic run_select();
    int offsets [];
    string name;

    u_fe.load("tests/cases/fe_stream.hex", FE_STREAM_SAMPLES);
    offsets = '{11, 12, 13, 20, 27, 28};
    watchdog_limit = 1.2e6 * (offsets.size() + 2);
    bring_up();

    reg_write(DEC_CONFIG, 32'h0001_0030);
    for (int c = 0; c < 2; c++) begin
      reg_write(ch_config(c, 8), 32'hFFC0_0000);
      reg_write(ch_config(c, 12), c == 0 ? SELECT_FIRST_START : SELECT_SECOND_START);
    end

    // Core logic enters reset in the cycles around channel 1's second dump, about 20 core_clk cycles
    // after the last FE_CLK edge of its epoch, in those around the selector's take of that dump, and
    // once between the two. In between the dump only waits for the selector, and each pair costs two
    // epochs, so not every cycle there is tried.
    name = "after the start";
    foreach (offsets[k]) begin
      int offset;

      offset = offsets[k];
      select_pair(name);
      repeat (offset) @(posedge core_clk);
      #(HOLD);
      core_reset_pulse(0.0);
      axi_wait(1);

      name = $sformatf("core reset %0d cycles after the epoch", offset);
      expect_reg({name, ": FLIPS"}, FLIPS, 0);
      expect_reg({name, ": DECODED_BITS"}, DECODED_BITS, 0);
      expect_reg({name, ": STATUS"}, STATUS, 0);
      expect_reg({name, ": EVENTS"}, EVENTS, 0);
      expect_reg({name, ": channel 0 CH_EPOCHS"}, ch_status(0, 0), 0);
      expect_reg({name, ": channel 1 CH_EPOCHS"}, ch_status(1, 0), 0);
    end
    select_pair(name);

    // with no reset, channel 1's second sum pairs with channel 0's
    core_wait(600);
    expect_reg("FLIPS, one symbol from channels 0 and 1", FLIPS, 1);
  endtask

  // 11. DECODED_BITS through 2^17, at the shortest traceback and with flipping off, so that every
  // two symbols make a step and every step from the 35th puts out a bit
  task automatic run_bits();
    logic [31:0] data;
    int unsigned bits;

    watchdog_limit = 4.0e8;
    bring_up();
    u_fe.stop();

    reg_write(DEC_CONFIG, 32'h0000_0023);
    reg_write(CONTROL, DEC_ENABLE | DEC_INJECT);
    reg_write(COMMAND, DEC_RESTART);

    bits = 32'h1_FFFF;
    for (int i = 0; i < 2 * (35 + bits); i++) reg_write(INJECT, 32'(i % 7));
    wait_for("bits before 2^17", DECODED_BITS, 32'hFFFF_FFFF, bits, 20000, data);
    check("DECODED_BITS before 2^17", bits, data);

    for (int i = 0; i < 2 * 64; i++) reg_write(INJECT, 32'(i % 7));
    bits += 64;
    wait_for("bits past 2^17", DECODED_BITS, 32'hFFFF_FFFF, bits, 20000, data);
    check("DECODED_BITS past 2^17", bits, data);
    core_wait(1000);
    expect_reg("DECODED_BITS once the decoder is idle", DECODED_BITS, bits);
    expect_reg("FLIPS with flipping off", FLIPS, 0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "acq":      run_acq();
      "fe":       run_fe();
      "trk":      run_trk();
      "dec":      run_dec();
      "reset":    run_reset();
      "axi":      run_axi();
      "queue":    run_queue();
      "workload": run_workload();
      "link":     run_link();
      "select":   run_select();
      "bits":     run_bits();
      default:    fail($sformatf("unknown +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
