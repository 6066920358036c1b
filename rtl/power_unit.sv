module power_unit #(
  parameter int NUM_CORRELATORS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [3:0]  power_shift,
  input  logic        search_start,
  input  logic        dump_start,
  input  logic        dump_half,
  input  logic [10:0] dump_phase,
  input  logic [7:0]  dump_bin,

  output logic        chain_shift,
  input  logic [16:0] chain_i,
  input  logic [16:0] chain_q,

  output logic        busy,
  output logic [15:0] peak_power,
  output logic [10:0] peak_phase,
  output logic [7:0]  peak_bin,

  output logic        pmap_cs,
  output logic        pmap_we,
  output logic [3:0]  pmap_wmask,
  output logic [9:0]  pmap_addr,
  output logic [31:0] pmap_wdata,
  input  logic [31:0] pmap_rdata
);

  // a dump sum is offset by 63 for each of the 1023 chips that it spans
  localparam logic [16:0] OFFSET     = 17'd64449;
  localparam logic [10:0] FIRST_DROP = 11'd1023;

  // dump sequencing: correlator k is taken two cycles after k - 1, so one map word every four
  logic        arm;
  logic        capture;
  logic        capture_odd;
  logic [7:0]  captures_left;
  logic        map_half;
  logic [7:0]  map_bin;
  logic [10:0] word;
  logic        drop;
  logic [5:1]  capture_pipe;
  logic [12:1] pair_pipe;

  assign drop = word >= FIRST_DROP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm           <= 1'b0;
      capture       <= 1'b0;
      capture_odd   <= 1'b0;
      captures_left <= '0;
      map_half      <= 1'b0;
      map_bin       <= '0;
      capture_pipe  <= '0;
      pair_pipe     <= '0;
    end else begin
      arm <= dump_start;
      if (dump_start) begin
        map_half <= dump_half;
        map_bin  <= dump_bin;
      end

      if (arm) begin
        capture       <= 1'b1;
        capture_odd   <= 1'b0;
        captures_left <= 8'(NUM_CORRELATORS - 1);
      end else if (capture) begin
        capture     <= 1'b0;
        capture_odd <= !capture_odd;
      end else if (captures_left != 8'd0) begin
        capture       <= 1'b1;
        captures_left <= captures_left - 8'd1;
      end

      capture_pipe <= {capture_pipe[4:1], capture};
      pair_pipe    <= {pair_pipe[11:1], capture && !capture_odd};
    end
  end

  assign chain_shift = capture;
  assign busy        = arm || capture || (captures_left != 8'd0) || (pair_pipe != '0);

  // the squaring datapath runs while busy, which lasts from the arm to the last pair's peak update
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // capture, then offset removal, I in the first cycle and Q in the second
  logic [16:0] dump_i;
  logic [16:0] dump_q;
  logic [16:0] operand;
  logic [17:0] above;
  logic [17:0] below;
  logic [15:0] magnitude;

  assign operand = capture_pipe[1] ? dump_i : dump_q;
  assign above   = {1'b0, operand} - {1'b0, OFFSET};
  assign below   = {1'b0, OFFSET} - {1'b0, operand};

  always_ff @(posedge datapath_clk) begin
    if (capture) begin
      dump_i <= chain_i;
      dump_q <= chain_q;
    end
    magnitude <= above[17] ? below[15:0] : above[15:0];
  end

  // square: row i holds bit i at 2i and the products of bit i with each higher bit j at i + j + 1,
  // and carry-save adders reduce the rows to two
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    rows_at = 16;
    for (int l = 0; l < level; l++) begin
      rows_at = 2 * (rows_at / 3) + rows_at % 3;
    end
  endfunction

  logic [31:0] tree [LEVELS+1][16];

  for (genvar i = 0; i < 16; i++) begin : product
    assign tree[0][i] = magnitude[i] ? (((32'(magnitude) >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i)))
                                     : 32'd0;
  end

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int ROWS   = rows_at(l);
    localparam int ADDERS = ROWS / 3;

    for (genvar a = 0; a < ADDERS; a++) begin : adder
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;

      assign x = tree[l][3*a];
      assign y = tree[l][3*a+1];
      assign z = tree[l][3*a+2];
      assign tree[l+1][2*a]   = x ^ y ^ z;
      assign tree[l+1][2*a+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * ADDERS; r < ROWS; r++) begin : passed
      assign tree[l+1][r-ADDERS] = tree[l][r];
    end
  end

  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [31:0] square;
  logic [31:0] square_i;
  logic [32:0] total;

  always_ff @(posedge datapath_clk) begin
    square_sum   <= tree[LEVELS][0];
    square_carry <= tree[LEVELS][1];
    square       <= square_sum + square_carry;
    if (capture_pipe[4]) begin
      square_i <= square;
    end
    if (capture_pipe[5]) begin
      total <= {1'b0, square_i} + {1'b0, square};
    end
  end

  // rounding shift: twice the sum shifted by s, then plus one and halved, saturated to 16 bits
  logic [33:0] shifted;
  logic [16:0] scaled;
  logic        scaled_over;
  logic [17:0] rounded;
  logic [15:0] power;
  logic [15:0] power_even;

  assign shifted = {total, 1'b0} >> power_shift;
  assign rounded = {1'b0, scaled} + 18'd1;

  always_ff @(posedge datapath_clk) begin
    scaled      <= shifted[16:0];
    scaled_over <= shifted[33:17] != '0;
    power       <= (scaled_over || rounded[17]) ? 16'hFFFF : rounded[16:1];
    if (pair_pipe[8]) begin
      power_even <= power;
    end
  end

  // map read-add-write: read with the even phase's power ready, add and saturate when the odd
  // phase's power is ready, then write; the first dump of a pass writes without a read
  logic [16:0] entry_even;
  logic [16:0] entry_odd;
  logic [10:0] peak_word;

  assign entry_even = {1'b0, pmap_rdata[15:0] & {16{map_half}}} + {1'b0, power_even};
  assign entry_odd  = {1'b0, pmap_rdata[31:16] & {16{map_half}}} + {1'b0, power};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pmap_cs <= 1'b0;
      pmap_we <= 1'b0;
    end else begin
      pmap_cs <= (pair_pipe[7] && map_half && !drop) || (pair_pipe[10] && !drop);
      pmap_we <= pair_pipe[10] && !drop;
    end
  end

  logic map_clk;
  logic map_enable;

  // also open in reset, since a two-state simulation that starts in reset sees no reset edge
  assign map_enable = dump_start || pair_pipe[7] || pair_pipe[10] || !rst_n;

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .test_enable (test_enable),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      word       <= '0;
      peak_word  <= '0;
      pmap_addr  <= '0;
      pmap_wdata <= '0;
    end else begin
      if (dump_start) begin
        word <= {1'b0, dump_phase[10:1]};
      end

      if (pair_pipe[7] && map_half && !drop) begin
        pmap_addr <= word[9:0];
      end

      if (pair_pipe[10]) begin
        word      <= word + 11'd1;
        peak_word <= word;
        if (!drop) begin
          pmap_addr  <= word[9:0];
          pmap_wdata <= {entry_odd[16] ? 16'hFFFF : entry_odd[15:0],
                         entry_even[16] ? 16'hFFFF : entry_even[15:0]};
        end
      end
    end
  end

  assign pmap_wmask = 4'hF;

  // peak search over the final entries, even phase first. The gate opens on the comparison of
  // this cycle, since a registered enable would miss every even phase that wins.
  logic peak_valid;
  logic even_wins;
  logic odd_wins;
  logic peak_clk;
  logic peak_enable;

  assign peak_valid  = map_half && (peak_word < FIRST_DROP);
  assign even_wins   = pair_pipe[11] && peak_valid && (pmap_wdata[15:0] > peak_power);
  assign odd_wins    = pair_pipe[12] && peak_valid && (pmap_wdata[31:16] > peak_power);
  assign peak_enable = search_start || even_wins || odd_wins || !rst_n;

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_enable),
    .test_enable (test_enable),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_power <= '0;
      peak_phase <= '0;
      peak_bin   <= '0;
    end else if (search_start) begin
      peak_power <= '0;
      peak_phase <= '0;
      peak_bin   <= '0;
    end else if (even_wins) begin
      peak_power <= pmap_wdata[15:0];
      peak_phase <= {peak_word[9:0], 1'b0};
      peak_bin   <= map_bin;
    end else begin
      peak_power <= pmap_wdata[31:16];
      peak_phase <= {peak_word[9:0], 1'b1};
      peak_bin   <= map_bin;
    end
  end

endmodule
