module symbol_select_tb;

  logic             clk;
  logic             rst_n;
  logic [3:0]       dump_valid;
  logic [3:0][17:0] prompt_i;
  logic [3:0][6:0]  epoch_phase;
  logic             inject_full;
  logic             symbol_parity;
  logic             symbol_valid;
  logic [2:0]       symbol_code;

  // the case runs on channel 2 while channel 0 dumps unrelated sums
  symbol_select u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .dump_valid    (dump_valid),
    .prompt_i      (prompt_i),
    .epoch_phase   (epoch_phase),
    .dec_enable    (1'b1),
    .dec_inject    (1'b0),
    .dec_channel   (2'd2),
    .dec_restart   (1'b0),
    .inject_push   (1'b0),
    .inject_code   (3'd0),
    .inject_full   (inject_full),
    .symbol_parity (symbol_parity),
    .symbol_valid  (symbol_valid),
    .symbol_code   (symbol_code),
    .symbol_ready  (1'b1)
  );

  int    symbols_seen;
  logic  [2:0] last_code;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always @(posedge clk) begin
    if (symbol_valid) begin
      symbols_seen <= symbols_seen + 1;
      last_code    <= symbol_code;
    end
  end

  string case_file;
  string line;
  int    handle;
  int    prompt;
  int    phase;
  int    expected_code;
  int    expected_parity;
  int    dumps;
  int    errors;
  int    seen_before;

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case= file given");
    end
    handle = $fopen(case_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", case_file);
    end
    rst_n = 1'b0;
    dump_valid = '0;
    prompt_i = '0;
    epoch_phase = '0;
    symbols_seen = 0;
    dumps = 0;
    errors = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d", prompt, phase, expected_code, expected_parity) != 4) begin
        $fatal(1, "bad line in %s: %s", case_file, line);
      end
      seen_before = symbols_seen;

      dump_valid        = 4'b0101;
      prompt_i[2]       = prompt[17:0];
      epoch_phase[2]    = phase[6:0];
      prompt_i[0]       = ~prompt[17:0];
      epoch_phase[0]    = 7'd99 - phase[6:0];
      @(negedge clk);
      dump_valid = 4'b0000;
      repeat (400) @(negedge clk);

      if (expected_code == 8 && symbols_seen != seen_before) begin
        $display("dump %0d: unexpected symbol %0d", dumps, last_code);
        errors++;
      end
      if (expected_code != 8 && (symbols_seen != seen_before + 1 || last_code != expected_code[2:0])) begin
        $display("dump %0d: expected symbol %0d, saw %0d symbols, last %0d", dumps, expected_code,
                 symbols_seen - seen_before, last_code);
        errors++;
      end
      if (symbol_parity != expected_parity[0]) begin
        $display("dump %0d: SYMBOL_PARITY %0d, expected %0d", dumps, symbol_parity, expected_parity);
        errors++;
      end
      dumps++;
    end
    $fclose(handle);

    if (dumps < 200) begin
      $fatal(1, "only %0d dumps in %s", dumps, case_file);
    end
    if (errors != 0) begin
      $fatal(1, "symbol_select: %0d mismatches in %0d dumps", errors, dumps);
    end
    $display("symbol_select: %0d dumps, %0d symbols, SYMBOL_PARITY %0d, all match", dumps, symbols_seen,
             symbol_parity);
    $finish;
  end

endmodule
