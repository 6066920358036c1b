module symbol_select (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       dump_valid,
  input  logic [3:0][17:0] prompt_i,
  input  logic [3:0][6:0]  epoch_phase,

  input  logic             dec_enable,
  input  logic             dec_inject,
  input  logic [1:0]       dec_channel,
  input  logic             dec_restart,

  input  logic             inject_push,
  input  logic [2:0]       inject_code,
  output logic             inject_full,

  output logic             symbol_parity,
  output logic             symbol_valid,
  output logic [2:0]       symbol_code,
  input  logic             symbol_ready
);

  // the arithmetic is bit-serial. The accumulator, the mean and the previous prompt sum are 20-bit
  // rings that rotate on every cycle, least significant bit at the head, so each pass of 20 cycles
  // from bit 0 leaves them in place and they need no enables.
  typedef enum logic [3:0] {
    CLEAR_WAIT,
    CLEAR,
    IDLE,
    ABS_PROMPT,
    LESS_MEAN,
    UPDATE_MEAN,
    SUM_PAIR,
    ABS_SUM,
    LESS_HALF,
    LESS_MEAN_AGAIN,
    LESS_HALF_AGAIN,
    FINISH
  } select_state_t;

  select_state_t state;
  logic [4:0]    bit_index;
  logic          pass_start;
  logic          pass_end;
  logic          dump_waiting;
  logic [1:0]    channel;
  logic [17:0]   prompt;
  logic [6:0]    phase;
  logic          odd_epoch;
  logic          window_end;
  logic [19:0]   accumulator;
  logic [19:0]   mean;
  logic [19:0]   previous;
  logic          previous_known;
  logic [5:0]    even_changes;
  logic [5:0]    odd_changes;
  logic          carry;
  logic          pass_sign;
  logic          sum_negative;
  logic [1:0]    level;
  logic          symbol_due;

  assign prompt     = prompt_i[channel];
  assign phase      = epoch_phase[channel];
  assign odd_epoch  = phase[0];
  assign window_end = (phase == 7'd99);
  assign pass_start = (bit_index == 5'd0);
  assign pass_end   = (bit_index == 5'd19);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_index <= '0;
    end else begin
      bit_index <= pass_end ? 5'd0 : bit_index + 5'd1;
    end
  end

  // serial operands: prompt bit, accumulator shifted right by 4 and mean shifted right by 1
  logic prompt_bit;
  logic shifted_accumulator_bit;
  logic half_mean_bit;
  logic sign_now;

  assign prompt_bit              = (bit_index < 5'd18) ? prompt[bit_index] : prompt[17];
  assign shifted_accumulator_bit = (bit_index < 5'd16) ? accumulator[4] : pass_sign;
  assign half_mean_bit           = !pass_end && mean[1];
  assign sign_now                = pass_start ? accumulator[19] : pass_sign;

  // one full adder: result = first + (second ^ invert) + carry
  logic first_bit;
  logic second_bit;
  logic invert;
  logic carry_in;
  logic sum_bit;
  logic carry_out;

  always_comb begin
    first_bit  = 1'b0;
    second_bit = 1'b0;
    invert     = 1'b0;
    carry_in   = carry;
    case (state)
      ABS_PROMPT: begin
        second_bit = prompt_bit;
        invert     = prompt[17];
        carry_in   = pass_start ? prompt[17] : carry;
      end
      LESS_MEAN: begin
        first_bit  = accumulator[0];
        second_bit = mean[0];
        invert     = 1'b1;
        carry_in   = pass_start || carry;
      end
      UPDATE_MEAN: begin
        first_bit  = mean[0];
        second_bit = shifted_accumulator_bit;
        carry_in   = !pass_start && carry;
      end
      SUM_PAIR: begin
        first_bit  = previous[0];
        second_bit = prompt_bit;
        carry_in   = !pass_start && carry;
      end
      ABS_SUM: begin
        second_bit = accumulator[0];
        invert     = sign_now;
        carry_in   = pass_start ? sign_now : carry;
      end
      LESS_HALF, LESS_HALF_AGAIN: begin
        first_bit  = accumulator[0];
        second_bit = half_mean_bit;
        invert     = 1'b1;
        carry_in   = pass_start || carry;
      end
      // subtracts m - (m >> 1), so the total becomes |s| - m
      LESS_MEAN_AGAIN: begin
        first_bit  = accumulator[0];
        second_bit = half_mean_bit;
        invert     = 1'b1;
        carry_in   = pass_start ? !mean[0] : carry;
      end
      default: begin
      end
    endcase
  end

  assign {carry_out, sum_bit} = {1'b0, first_bit} + {1'b0, second_bit ^ invert} + {1'b0, carry_in};

  // rings
  logic accumulator_write;

  assign accumulator_write = (state != IDLE) && (state != CLEAR_WAIT) && (state != CLEAR)
                          && (state != UPDATE_MEAN) && (state != FINISH);

  always_ff @(posedge clk) begin
    carry       <= carry_out;
    accumulator <= {accumulator_write ? sum_bit : accumulator[0], accumulator[19:1]};
    if ((state == CLEAR_WAIT) || (state == CLEAR)) begin
      mean <= {1'b0, mean[19:1]};
    end else if (state == UPDATE_MEAN) begin
      mean <= {sum_bit, mean[19:1]};
    end else begin
      mean <= {mean[0], mean[19:1]};
    end
    previous <= {(state == SUM_PAIR) ? prompt_bit : previous[0], previous[19:1]};
    if (pass_start) begin
      pass_sign <= accumulator[19];
    end
  end

  // steps of one dump: sign change, mean, symbol, parity decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= CLEAR_WAIT;
      dump_waiting   <= 1'b0;
      channel        <= '0;
      previous_known <= 1'b0;
      even_changes   <= '0;
      odd_changes    <= '0;
      symbol_parity  <= 1'b0;
      sum_negative   <= 1'b0;
      level          <= '0;
      symbol_due     <= 1'b0;
    end else if (dec_restart) begin
      state          <= CLEAR_WAIT;
      dump_waiting   <= 1'b0;
      previous_known <= 1'b0;
      even_changes   <= '0;
      odd_changes    <= '0;
      symbol_parity  <= 1'b0;
    end else begin
      if (dump_valid[dec_channel]) begin
        dump_waiting <= 1'b1;
        channel      <= dec_channel;
      end

      // the mean clears over one whole pass
      case (state)
        CLEAR_WAIT: begin
          if (pass_end) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (pass_end) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (pass_end && dump_waiting) begin
            state        <= ABS_PROMPT;
            dump_waiting <= 1'b0;
          end
        end
        ABS_PROMPT: begin
          if (pass_start) begin
            symbol_due <= previous_known && (odd_epoch != symbol_parity);
            level      <= 2'd0;
            if (previous_known && (prompt[17] != previous[19])) begin
              if (odd_epoch) begin
                odd_changes <= odd_changes + 6'd1;
              end else begin
                even_changes <= even_changes + 6'd1;
              end
            end
          end
          if (pass_end) begin
            state <= LESS_MEAN;
          end
        end
        LESS_MEAN: begin
          if (pass_end) begin
            state <= UPDATE_MEAN;
          end
        end
        UPDATE_MEAN: begin
          if (pass_end) begin
            state <= SUM_PAIR;
          end
        end
        SUM_PAIR: begin
          if (pass_end && symbol_due) begin
            state <= ABS_SUM;
          end else if (pass_end) begin
            state <= FINISH;
          end
        end
        ABS_SUM: begin
          if (pass_start) begin
            sum_negative <= accumulator[19];
          end
          if (pass_end) begin
            state <= LESS_HALF;
          end
        end
        LESS_HALF: begin
          if (pass_end) begin
            if (!sum_bit) begin
              level <= 2'd1;
            end
            state <= LESS_MEAN_AGAIN;
          end
        end
        LESS_MEAN_AGAIN: begin
          if (pass_end) begin
            if (!sum_bit) begin
              level <= 2'd2;
            end
            state <= LESS_HALF_AGAIN;
          end
        end
        LESS_HALF_AGAIN: begin
          if (pass_end) begin
            if (!sum_bit) begin
              level <= 2'd3;
            end
            state <= FINISH;
          end
        end
        default: begin
          previous_known <= 1'b1;
          if (window_end) begin
            symbol_parity <= (odd_changes > even_changes);
            even_changes  <= '0;
            odd_changes   <= '0;
          end
          state <= IDLE;
        end
      endcase
    end
  end

  // symbol from the selected channel, held until the decoder takes it
  logic channel_symbol_valid;
  logic [2:0] channel_symbol_code;
  logic channel_symbol_load;

  assign channel_symbol_load = symbol_due && (state == FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_symbol_valid <= 1'b0;
      channel_symbol_code  <= '0;
    end else if (dec_restart || !dec_enable || dec_inject) begin
      channel_symbol_valid <= 1'b0;
    end else if (channel_symbol_load) begin
      channel_symbol_valid <= 1'b1;
      channel_symbol_code  <= sum_negative ? {1'b0, ~level} : {1'b1, level};
    end else if (symbol_ready) begin
      channel_symbol_valid <= 1'b0;
    end
  end

  // injection fifo
  logic [2:0] inject_entry [8];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       inject_empty;
  logic       inject_pop;

  assign inject_empty = (write_pointer == read_pointer);
  assign inject_full  = (write_pointer == {!read_pointer[3], read_pointer[2:0]});
  assign inject_pop   = dec_enable && dec_inject && !inject_empty && symbol_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (inject_push && !inject_full) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (inject_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_push && !inject_full) begin
      inject_entry[write_pointer[2:0]] <= inject_code;
    end
  end

  assign symbol_valid = dec_enable && (dec_inject ? !inject_empty : channel_symbol_valid);
  assign symbol_code  = dec_inject ? inject_entry[read_pointer[2:0]] : channel_symbol_code;

endmodule
