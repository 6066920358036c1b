module viterbi_acs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dec_restart,
  input  logic        crc_pass,
  input  logic [15:0] flip_symbols,

  input  logic        symbol_valid,
  input  logic [2:0]  symbol_code,
  output logic        symbol_ready,

  output logic        step_valid,
  output logic [63:0] decisions,
  output logic [5:0]  best_state,
  input  logic        step_ready,

  output logic        branch_offset,
  output logic [31:0] flips
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    STEP,
    SEARCH,
    HANDOFF,
    WAIT
  } acs_state_t;

  acs_state_t  state;
  logic [5:0]  pass_count;
  logic        pass_last;
  logic [5:0]  phase;
  logic [2:0]  rotation;
  logic [15:0] flip_count;
  logic        held_valid;
  logic [2:0]  held_code;
  logic [2:0]  branch_a;
  logic [2:0]  branch_b;
  logic [7:0]  metric [64];
  logic [7:0]  best_metric;

  // symbol pairing and the flip counter
  logic        take_symbol;
  logic [15:0] flip_count_next;
  logic        flip;
  logic        branch_done;

  assign symbol_ready    = (state == IDLE);
  assign take_symbol     = symbol_valid && symbol_ready;
  assign flip_count_next = flip_count + 16'd1;
  assign flip            = take_symbol && !crc_pass && (flip_symbols != 16'd0) && (flip_count_next == flip_symbols);
  assign branch_done     = take_symbol && !flip && held_valid;
  assign branch_offset   = flips[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_count <= '0;
      flips      <= '0;
      held_valid <= 1'b0;
      held_code  <= '0;
      branch_a   <= '0;
      branch_b   <= '0;
    end else if (dec_restart) begin
      flip_count <= '0;
      flips      <= '0;
      held_valid <= 1'b0;
    end else begin
      if (crc_pass || flip) begin
        flip_count <= '0;
      end else if (take_symbol) begin
        flip_count <= flip_count_next;
      end

      if (flip) begin
        flips <= flips + 32'd1;
      end

      // a flip drops the held half, or the arriving symbol when none is held
      if (take_symbol) begin
        held_code <= symbol_code;
        if (!flip) begin
          held_valid <= !held_valid;
        end
      end

      if (branch_done) begin
        branch_a <= held_code;
        branch_b <= symbol_code;
      end
    end
  end

  // sequencing
  assign pass_last = (pass_count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= CLEAR;
      pass_count <= '0;
      rotation   <= '0;
      phase      <= '0;
    end else begin
      phase <= phase + 6'd1;

      if (dec_restart) begin
        state      <= CLEAR;
        pass_count <= '0;
        rotation   <= '0;
      end else begin
        case (state)
          CLEAR: begin
            pass_count <= pass_count + 6'd1;
            if (pass_last) begin
              state <= IDLE;
            end
          end
          IDLE: begin
            if (branch_done) begin
              state <= STEP;
            end
          end
          STEP: begin
            pass_count <= pass_count + 6'd1;
            if (pass_last) begin
              state    <= SEARCH;
              rotation <= (rotation == 3'd5) ? 3'd0 : rotation + 3'd1;
            end
          end
          SEARCH: begin
            pass_count <= pass_count + 6'd1;
            if (pass_last) begin
              state <= HANDOFF;
            end
          end
          HANDOFF: begin
            if (step_ready) begin
              state <= WAIT;
            end
          end
          default: begin
            if (step_ready) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  assign step_valid = (state == HANDOFF);

  // state of the slot at the head: the metric of state t sits in slot rotl^n(t)
  logic [5:0] head_state;

  always_comb begin
    case (rotation)
      3'd0:    head_state = phase;
      3'd1:    head_state = {phase[0],   phase[5:1]};
      3'd2:    head_state = {phase[1:0], phase[5:2]};
      3'd3:    head_state = {phase[2:0], phase[5:3]};
      3'd4:    head_state = {phase[3:0], phase[5:4]};
      default: head_state = {phase[4:0], phase[5]};
    endcase
  end

  // butterfly on the pair of slots 2^rotation apart
  logic [7:0] head_metric;
  logic [7:0] partner_metric;
  logic       low_slot;
  logic       butterfly;

  assign head_metric = metric[0];

  always_comb begin
    case (rotation)
      3'd0:    partner_metric = metric[1];
      3'd1:    partner_metric = metric[2];
      3'd2:    partner_metric = metric[4];
      3'd3:    partner_metric = metric[8];
      3'd4:    partner_metric = metric[16];
      default: partner_metric = metric[32];
    endcase
  end

  assign low_slot  = !head_state[0];
  assign butterfly = (state == STEP) && low_slot;

  // branch metrics of the pair, (g1, g2) and its complement, registered a cycle ahead for the
  // slot that reaches the head next
  logic [5:0] next_phase;
  logic [5:0] next_state;
  logic [4:0] pair_index;
  logic       expect_first;
  logic       expect_second;
  logic [2:0] next_a;
  logic [2:0] next_b;
  logic [3:0] next_same;
  logic [3:0] branch_same;
  logic [3:0] branch_other;
  logic [4:0] branch_skew;

  assign pair_index = head_state[5:1];
  assign next_phase = phase + 6'd1;

  always_comb begin
    case (rotation)
      3'd0:    next_state = next_phase;
      3'd1:    next_state = {next_phase[0],   next_phase[5:1]};
      3'd2:    next_state = {next_phase[1:0], next_phase[5:2]};
      3'd3:    next_state = {next_phase[2:0], next_phase[5:3]};
      3'd4:    next_state = {next_phase[3:0], next_phase[5:4]};
      default: next_state = {next_phase[4:0], next_phase[5]};
    endcase
  end

  // the first cycle of a step uses the branch that is being formed
  assign next_a        = (state == IDLE) ? held_code : branch_a;
  assign next_b        = (state == IDLE) ? symbol_code : branch_b;
  assign expect_first  = ^(next_state & 6'b111000);
  assign expect_second = ^(next_state & 6'b011010);
  assign next_same     = {1'b0, next_a ^ {3{!expect_first}}} + {1'b0, next_b ^ {3{!expect_second}}};

  always_ff @(posedge clk) begin
    branch_same  <= next_same;
    branch_other <= 4'd14 - next_same;
    branch_skew  <= {next_same, 1'b0} - 5'd14;
  end

  // add, compare, select for next states i and i + 32; the compare takes the metric difference
  // plus or minus the branch skew in one three-input sum
  logic [7:0] low_from_even;
  logic [7:0] low_from_odd;
  logic [7:0] high_from_even;
  logic [7:0] high_from_odd;
  logic [7:0] low_difference;
  logic [7:0] high_difference;
  logic       low_decision;
  logic       high_decision;
  logic [7:0] low_metric;
  logic [7:0] high_metric;

  assign low_from_even   = head_metric + {4'd0, branch_same};
  assign low_from_odd    = partner_metric + {4'd0, branch_other};
  assign high_from_even  = head_metric + {4'd0, branch_other};
  assign high_from_odd   = partner_metric + {4'd0, branch_same};
  assign low_difference  = head_metric - partner_metric + {{3{branch_skew[4]}}, branch_skew};
  assign high_difference = head_metric - partner_metric - {{3{branch_skew[4]}}, branch_skew};
  assign low_decision    = (low_difference != 8'd0) && !low_difference[7];
  assign high_decision   = (high_difference != 8'd0) && !high_difference[7];
  assign low_metric      = low_decision ? low_from_odd : low_from_even;
  assign high_metric     = high_decision ? high_from_odd : high_from_even;

  // metric ring: rotates one slot a cycle, written back in place
  always_ff @(posedge clk) begin
    for (int q = 0; q < 63; q++) begin
      metric[q] <= metric[q + 1];
    end
    metric[63] <= metric[0];

    if (state == CLEAR) begin
      metric[63] <= 8'd0;
    end else if (butterfly) begin
      metric[63] <= low_metric;
      case (rotation)
        3'd0:    metric[0]  <= high_metric;
        3'd1:    metric[1]  <= high_metric;
        3'd2:    metric[3]  <= high_metric;
        3'd3:    metric[7]  <= high_metric;
        3'd4:    metric[15] <= high_metric;
        default: metric[31] <= high_metric;
      endcase
    end
  end

  // decision bits in state order
  always_ff @(posedge clk) begin
    if (butterfly) begin
      decisions[{1'b0, pair_index}] <= low_decision;
      decisions[{1'b1, pair_index}] <= high_decision;
    end
  end

  // best state: smallest metric, lowest state on a tie
  logic [7:0] search_difference;
  logic       search_better;

  assign search_difference = best_metric - head_metric;
  assign search_better     = (pass_count == 6'd0)
                          || ((search_difference != 8'd0) && !search_difference[7])
                          || ((search_difference == 8'd0) && (head_state < best_state));

  always_ff @(posedge clk) begin
    if ((state == SEARCH) && search_better) begin
      best_metric <= head_metric;
      best_state  <= head_state;
    end
  end

endmodule
