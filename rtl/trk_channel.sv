module trk_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        sample_valid,
  input  logic [5:0]  sample_code,
  input  logic [10:0] sample_count,

  input  logic        trk_enable,
  input  logic        channel_start,
  input  logic [9:0]  code_init,
  input  logic [31:0] carrier_init,
  input  logic [31:0] code_rate_init,
  input  logic [10:0] start_count,

  input  logic        carrier_write,
  input  logic        code_write,
  input  logic [31:0] loop_word,

  output logic        running,
  output logic        dump_valid,
  output logic [6:0]  epoch_phase,
  output logic [31:0] epochs,
  output logic [17:0] early_i,
  output logic [17:0] early_q,
  output logic [17:0] prompt_i,
  output logic [17:0] prompt_q,
  output logic [17:0] late_i,
  output logic [17:0] late_q,
  output logic [31:0] carrier_word,
  output logic [31:0] code_word
);

  // a sample is worked in a burst of 12 gated edges. The sum and phase registers are rings that
  // rotate on every gated edge, so they need no enables, and the gate opens only for whole bursts
  // and for the single arming edge, after which the first burst rewrites every ring.
  localparam logic [3:0] LAST_EDGE = 4'd12;

  logic        gated_clk;
  logic        gate_enable;
  logic        armed;
  logic [10:0] armed_count;
  logic [3:0]  burst_count;
  logic        first_burst;
  logic [4:0]  wiped_i;
  logic [4:0]  wiped_q;
  logic        early_chip;
  logic        prompt_chip;
  logic        late_chip;

  // Packed, so that every ring digit stays a register of its own. Synthesis took the unpacked
  // array for a memory and widened it to 18-bit words, which renamed the registers.
  logic [11:0][8:0] sum_digit;
  logic        sum_carry;
  logic [7:0]  carrier_byte [4];
  logic [7:0]  code_byte [4];
  logic        carrier_carry;
  logic        code_carry;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [9:0]  chip_index;
  logic        clear_sums;
  logic        epoch_due;

  assign gate_enable = channel_start || (burst_count != 4'd0);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // start, stop and burst sequencing
  logic starting;
  logic take_sample;

  assign starting    = sample_valid && armed && trk_enable && (sample_count == armed_count);
  assign take_sample = starting || (sample_valid && running && trk_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      running     <= 1'b0;
      armed_count <= '0;
      burst_count <= '0;
      first_burst <= 1'b0;
    end else if (channel_start) begin
      armed       <= 1'b1;
      running     <= 1'b0;
      armed_count <= start_count;
      burst_count <= '0;
      first_burst <= 1'b0;
    end else begin
      if (starting) begin
        armed       <= 1'b0;
        running     <= 1'b1;
        first_burst <= 1'b1;
      end else if (sample_valid && running && !trk_enable) begin
        running <= 1'b0;
      end

      if (take_sample) begin
        burst_count <= 4'd1;
      end else if (burst_count == LAST_EDGE) begin
        burst_count <= '0;
        first_burst <= 1'b0;
      end else if (burst_count != 4'd0) begin
        burst_count <= burst_count + 4'd1;
      end
    end
  end

  // words in use, on the free-running clock so that loop filter writes need no gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_word <= '0;
      code_word    <= '0;
    end else if (channel_start) begin
      carrier_word <= carrier_init;
      code_word    <= code_rate_init;
    end else begin
      if (carrier_write) begin
        carrier_word <= loop_word;
      end
      if (code_write) begin
        code_word <= loop_word;
      end
    end
  end

  // carrier wipe-off and replica chips of the arriving sample
  logic [2:0] phase_index;
  logic       upper_half;
  logic       swap;
  logic [3:0] negate;
  logic [2:0] code_i;
  logic [2:0] code_q;
  logic [4:0] wipe_i_half;
  logic [4:0] wipe_q_half;
  logic       current_chip;
  logic       next_chip;
  logic       previous_chip;

  assign phase_index = starting ? 3'd0 : carrier_byte[3][7:5];
  assign upper_half  = !starting && code_byte[3][7];
  assign code_i      = sample_code[5:3];
  assign code_q      = sample_code[2:0];

  // WI = I C(j) + Q S(j) and WQ = Q C(j) - I S(j) pair one code doubled with one code once, and
  // negating a sample value is inverting its code, so with the codes a and b so chosen the
  // wiped value is 2 (2a + b) - 21, odd, and only its upper five bits are kept.
  always_comb begin
    case (phase_index)
      3'd0:    negate = 4'b0001;
      3'd1:    negate = 4'b0010;
      3'd2:    negate = 4'b0111;
      3'd3:    negate = 4'b1011;
      3'd4:    negate = 4'b1110;
      3'd5:    negate = 4'b1101;
      3'd6:    negate = 4'b1000;
      default: negate = 4'b0100;
    endcase
  end

  assign swap        = phase_index[0] ^ phase_index[1];
  assign wipe_i_half = {(swap ? code_q : code_i) ^ {3{negate[3]}}, 1'b0}
                     + {2'b00, (swap ? code_i : code_q) ^ {3{negate[2]}}} + 5'd21;
  assign wipe_q_half = {(swap ? code_i : code_q) ^ {3{negate[1]}}, 1'b0}
                     + {2'b00, (swap ? code_q : code_i) ^ {3{negate[0]}}} + 5'd21;

  // chip m is stage 10, chip m + 1 stage 9, and chip m - 1 the stage 10 that the last step shifted out
  assign current_chip  = g1[9] ^ g2[9];
  assign next_chip     = g1[8] ^ g2[8];
  assign previous_chip = (g1[0] ^ g1[3]) ^ (g2[0] ^ g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9]);

  always_ff @(posedge clk) begin
    if (take_sample) begin
      wiped_i     <= wipe_i_half;
      wiped_q     <= wipe_q_half;
      prompt_chip <= current_chip;
      early_chip  <= upper_half ? next_chip : current_chip;
      late_chip   <= upper_half ? current_chip : previous_chip;
    end
  end

  // sum ring: edge k adds to digit k - 1, low and high nine bits of EI, EQ, PI, PQ, LI, LQ. The
  // addend of the next edge is registered on the free-running clock, which also sees the sample edge.
  logic [3:0] next_digit;
  logic [4:0] next_half;
  logic       next_negate;
  logic [8:0] next_addend;
  logic [8:0] addend_digit;
  logic       addend_negate;
  logic       high_digit;
  logic       addend_carry;
  logic [8:0] base_digit;
  logic [9:0] digit_total;

  logic       next_quadrature;
  logic [1:0] next_replica;

  assign next_digit      = take_sample ? 4'd0 : burst_count;
  assign next_quadrature = next_digit[1];
  assign next_replica    = next_digit[3:2];

  always_comb begin
    if (take_sample) begin
      next_half   = wipe_i_half;
      next_negate = upper_half ? next_chip : current_chip;
    end else begin
      next_half = next_quadrature ? wiped_q : wiped_i;
      case (next_replica)
        2'd0:    next_negate = early_chip;
        2'd1:    next_negate = prompt_chip;
        default: next_negate = late_chip;
      endcase
    end
  end

  assign next_addend = next_digit[0] ? {9{next_half[4] ^ next_negate}}
                                     : {{3{next_half[4]}}, next_half, 1'b1} ^ {9{next_negate}};

  always_ff @(posedge clk) begin
    addend_digit  <= next_addend;
    addend_negate <= next_negate;
  end

  assign high_digit   = !burst_count[0];
  assign addend_carry = high_digit ? sum_carry : addend_negate;
  assign base_digit   = clear_sums ? 9'd0 : sum_digit[0];
  assign digit_total  = {1'b0, base_digit} + {1'b0, addend_digit} + {9'd0, addend_carry};

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 11; k++) begin
      sum_digit[k] <= sum_digit[k + 1];
    end
    sum_digit[11] <= digit_total[8:0];
    sum_carry     <= digit_total[9];
  end

  // phase rings: edges 5 to 8 add the words byte by byte, the other edges rotate them home
  logic       phase_add;
  logic [1:0] byte_index;
  logic [7:0] carrier_addend;
  logic [7:0] code_addend;
  logic [7:0] carrier_base;
  logic [7:0] code_base;
  logic       carry_in_carrier;
  logic       carry_in_code;
  logic [8:0] carrier_total;
  logic [8:0] code_total;

  assign phase_add        = (burst_count >= 4'd5) && (burst_count <= 4'd8);
  assign byte_index       = burst_count[1:0] - 2'd1;
  assign carrier_addend   = phase_add ? carrier_word[8 * byte_index +: 8] : 8'd0;
  assign code_addend      = phase_add ? code_word[8 * byte_index +: 8] : 8'd0;
  assign carrier_base     = (phase_add && first_burst) ? 8'd0 : carrier_byte[0];
  assign code_base        = (phase_add && first_burst) ? 8'd0 : code_byte[0];
  assign carry_in_carrier = phase_add && (burst_count != 4'd5) && carrier_carry;
  assign carry_in_code    = phase_add && (burst_count != 4'd5) && code_carry;
  assign carrier_total    = {1'b0, carrier_base} + {1'b0, carrier_addend} + {8'd0, carry_in_carrier};
  assign code_total       = {1'b0, code_base} + {1'b0, code_addend} + {8'd0, carry_in_code};

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      carrier_byte[k] <= carrier_byte[k + 1];
      code_byte[k]    <= code_byte[k + 1];
    end
    carrier_byte[3] <= carrier_total[7:0];
    code_byte[3]    <= code_total[7:0];
    carrier_carry   <= carrier_total[8];
    code_carry      <= code_total[8];
  end

  // code generator and chip index at edge 9, from the carry of edge 8; the epoch ends at edge 12
  logic chip_edge;
  logic chip_step;
  logic last_edge;
  logic epoch_end;

  assign chip_edge = (burst_count == 4'd9);
  assign chip_step = chip_edge && code_carry;
  assign last_edge = (burst_count == LAST_EDGE);
  assign epoch_end = last_edge && epoch_due;

  always_ff @(posedge gated_clk) begin
    if (channel_start) begin
      g1          <= '1;
      g2          <= code_init;
      chip_index  <= '0;
      epoch_phase <= 7'd99;
      epoch_due   <= 1'b0;
      clear_sums  <= 1'b1;
    end else begin
      if (chip_step) begin
        g1         <= {g1[8:0], g1[2] ^ g1[9]};
        g2         <= {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
        chip_index <= (chip_index == 10'd1022) ? 10'd0 : chip_index + 10'd1;
      end
      if (chip_edge) begin
        epoch_due <= code_carry && (chip_index == 10'd1022);
      end
      if (last_edge) begin
        clear_sums <= epoch_due;
      end
      if (epoch_end) begin
        epoch_phase <= (epoch_phase == 7'd99) ? 7'd0 : epoch_phase + 7'd1;
      end
    end
  end

  // the upper half counts on a carry formed from the lower half's register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      epochs <= '0;
    end else if (channel_start) begin
      epochs <= '0;
    end else if (epoch_end) begin
      epochs[15:0]  <= epochs[15:0] + 16'd1;
      epochs[31:16] <= epochs[31:16] + {15'd0, &epochs[15:0]};
    end
  end

  // dump registers take the ring as it comes home after the last edge
  logic [8:0] home_digit [12];
  logic [8:0] last_digit;

  assign last_digit = digit_total[8:0];

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      home_digit[k] = sum_digit[k + 1];
    end
    home_digit[11] = last_digit;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i  <= '0;
      early_q  <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i   <= '0;
      late_q   <= '0;
    end else if (epoch_end && !channel_start) begin
      early_i  <= {home_digit[1],  home_digit[0]};
      early_q  <= {home_digit[3],  home_digit[2]};
      prompt_i <= {home_digit[5],  home_digit[4]};
      prompt_q <= {home_digit[7],  home_digit[6]};
      late_i   <= {home_digit[9],  home_digit[8]};
      late_q   <= {home_digit[11], home_digit[10]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= epoch_end && !channel_start;
    end
  end

endmodule
