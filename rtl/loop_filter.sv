module loop_filter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       dump_valid,
  input  logic [3:0][17:0] early_i,
  input  logic [3:0][17:0] early_q,
  input  logic [3:0][17:0] prompt_i,
  input  logic [3:0][17:0] prompt_q,
  input  logic [3:0][17:0] late_i,
  input  logic [3:0][17:0] late_q,

  input  logic [3:0]       loop_enable,
  input  logic [4:0]       carrier_prop,
  input  logic [4:0]       carrier_int,
  input  logic [4:0]       code_prop,
  input  logic [4:0]       code_int,

  input  logic [3:0]       channel_start,
  input  logic [3:0][31:0] carrier_init,
  input  logic [3:0][31:0] code_rate_init,

  output logic [3:0]       carrier_write,
  output logic [3:0]       code_write,
  output logic [31:0]      loop_word
);

  // a job runs in two four-cycle windows. The front sums the code error over the four slots and
  // forms the carrier error, then the back issues one shift and add a slot while the front takes
  // the next channel. Slot s of the back is: 0 carrier integrator, 1 carrier word, 2 code
  // integrator, 3 code word. The code error of a job is complete at the end of slot 1 of its back
  // window, one slot before its first use.
  logic [3:0]  pending;
  logic [1:0]  slot;
  logic        front_valid;
  logic [1:0]  front_channel;
  logic        back_valid;
  logic [1:0]  back_channel;
  logic [19:0] code_error;
  logic [19:0] carrier_error;
  logic        running_slots;
  logic        slot_last;
  logic [1:0]  next_channel;
  logic        next_valid;

  logic [31:0] carrier_integrator [4];
  logic [31:0] code_integrator [4];

  assign running_slots = front_valid || back_valid || (pending != 4'd0);
  assign slot_last     = (slot == 2'd3);

  always_comb begin
    next_valid   = 1'b1;
    next_channel = 2'd0;
    if (pending[0]) begin
      next_channel = 2'd0;
    end else if (pending[1]) begin
      next_channel = 2'd1;
    end else if (pending[2]) begin
      next_channel = 2'd2;
    end else if (pending[3]) begin
      next_channel = 2'd3;
    end else begin
      next_valid = 1'b0;
    end
  end

  // job sequencing; arming a channel drops its queued and running work
  logic take_next;

  assign take_next = running_slots && slot_last && next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      slot          <= 2'd3;
      front_valid   <= 1'b0;
      front_channel <= '0;
      back_valid    <= 1'b0;
      back_channel  <= '0;
    end else begin
      // an idle filter waits in the last slot, so a new job starts on the next cycle
      if (running_slots) begin
        slot <= (slot_last && !front_valid && !next_valid) ? 2'd3 : slot + 2'd1;
      end

      if (running_slots && slot_last) begin
        back_valid    <= front_valid && !channel_start[front_channel];
        back_channel  <= front_channel;
        front_valid   <= next_valid && !channel_start[next_channel];
        front_channel <= next_channel;
      end else begin
        if (channel_start[front_channel]) begin
          front_valid <= 1'b0;
        end
        if (channel_start[back_channel]) begin
          back_valid <= 1'b0;
        end
      end

      for (int c = 0; c < 4; c++) begin
        if (channel_start[c] || (take_next && next_channel == 2'(c))) begin
          pending[c] <= 1'b0;
        end else if (dump_valid[c] && loop_enable[c]) begin
          pending[c] <= 1'b1;
        end
      end
    end
  end

  // front: code error |EI| + |EQ| - |LI| - |LQ| over the slots, summed in two skewed halves, and
  // the carrier error in the last slot
  logic [17:0] error_input;
  logic        error_flip;
  logic [17:0] error_value;
  logic        value_flip;
  logic        value_first;
  logic        value_last;
  logic [19:0] value_addend;
  logic [9:0]  front_low;
  logic        front_low_carry;
  logic [10:0] front_low_next;
  logic [9:0]  high_addend;
  logic        high_first;
  logic        high_last;
  logic [9:0]  front_high;
  logic [9:0]  front_high_next;
  logic [17:0] carrier_input;
  logic [3:0]  prompt_negative;
  logic [19:0] carrier_next;

  always_comb begin
    case (slot)
      2'd0:    error_input = early_i[front_channel];
      2'd1:    error_input = early_q[front_channel];
      2'd2:    error_input = late_i[front_channel];
      default: error_input = late_q[front_channel];
    endcase
  end

  // adds |x| in slots 0 and 1 and -|x| in slots 2 and 3
  assign error_flip   = error_input[17] ^ slot[1];
  assign value_addend = {{2{error_value[17]}}, error_value} ^ {20{value_flip}};
  assign front_low_next     = {1'b0, value_first ? 10'd0 : front_low} + {1'b0, value_addend[9:0]} + {10'd0, value_flip};
  assign front_high_next    = (high_first ? 10'd0 : front_high) + high_addend + {9'd0, front_low_carry};

  always_ff @(posedge clk) begin
    error_value     <= error_input;
    value_flip      <= error_flip;
    value_first     <= (slot == 2'd0);
    value_last      <= slot_last;
    front_low       <= front_low_next[9:0];
    front_low_carry <= front_low_next[10];
    high_addend     <= value_addend[19:10];
    high_first      <= value_first;
    high_last       <= value_last;
    front_high      <= front_high_next;
    if (high_last) begin
      code_error <= {front_high_next, front_low};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_prompt_sign
    assign prompt_negative[c] = prompt_i[c][17];
  end

  assign carrier_input = prompt_q[front_channel];
  assign carrier_next  = prompt_negative[front_channel] ? 20'd0 - {{2{carrier_input[17]}}, carrier_input}
                                                        : {{2{carrier_input[17]}}, carrier_input};

  always_ff @(posedge clk) begin
    if (slot_last) begin
      carrier_error <= carrier_next;
    end
  end

  // shift stage: sh(x, k) is bits 47 to 16 of x shifted left by k + 16
  logic [4:0]         gain;
  logic signed [19:0] shift_input;
  logic signed [51:0] shift_wide;
  logic [31:0]        shift_output;
  logic [31:0]        shifted;
  logic               shift_valid;
  logic [1:0]         shift_slot;
  logic [1:0]         shift_channel;

  always_comb begin
    case (slot)
      2'd0:    gain = carrier_int;
      2'd1:    gain = carrier_prop;
      2'd2:    gain = code_int;
      default: gain = code_prop;
    endcase
  end

  assign shift_input  = slot[1] ? code_error : carrier_error;
  assign shift_wide   = 52'(shift_input);
  assign shift_output = 32'((shift_wide <<< {!gain[4], gain[3:0]}) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid   <= 1'b0;
      shift_slot    <= '0;
      shift_channel <= '0;
    end else begin
      shift_valid   <= running_slots && back_valid && !channel_start[back_channel];
      shift_slot    <= slot;
      shift_channel <= back_channel;
    end
  end

  always_ff @(posedge clk) begin
    shifted <= shift_output;
  end

  // add stage, low half: integrator slots read the store, word slots take the result just made
  logic        low_valid;
  logic [1:0]  low_slot;
  logic [1:0]  low_channel;
  logic [15:0] low_result;
  logic        low_carry;
  logic [15:0] shifted_high;
  logic [1:0]  read_channel;
  logic        read_code;
  logic [31:0] stored;
  logic [15:0] low_operand;
  logic [16:0] low_total;

  assign read_channel = shift_slot[0] ? low_channel : shift_channel;
  assign read_code    = shift_slot[0] ? low_slot[1] : shift_slot[1];
  assign stored       = read_code ? code_integrator[read_channel] : carrier_integrator[read_channel];
  assign low_operand  = shift_slot[0] ? low_result : stored[15:0];
  assign low_total    = {1'b0, low_operand} + {1'b0, shifted[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid   <= 1'b0;
      low_slot    <= '0;
      low_channel <= '0;
    end else begin
      low_valid   <= shift_valid && !channel_start[shift_channel];
      low_slot    <= shift_slot;
      low_channel <= shift_channel;
    end
  end

  always_ff @(posedge clk) begin
    low_result   <= low_total[15:0];
    low_carry    <= low_total[16];
    shifted_high <= shifted[31:16];
  end

  // add stage, high half, and the write-back
  logic [15:0] high_operand;
  logic [15:0] high_total;
  logic [31:0] result;
  logic        write_back;

  assign high_operand = low_slot[0] ? loop_word[31:16] : stored[31:16];
  assign high_total   = high_operand + shifted_high + {15'd0, low_carry};
  assign result       = {high_total, low_result};
  assign write_back   = low_valid && !channel_start[low_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_word     <= '0;
      carrier_write <= '0;
      code_write    <= '0;
    end else begin
      carrier_write <= '0;
      code_write    <= '0;
      if (write_back) begin
        loop_word <= result;
        if (low_slot == 2'd1) begin
          carrier_write[low_channel] <= 1'b1;
        end
        if (low_slot == 2'd3) begin
          code_write[low_channel] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (channel_start[c]) begin
        carrier_integrator[c] <= carrier_init[c];
        code_integrator[c]    <= code_rate_init[c];
      end else if (write_back && (low_channel == 2'(c)) && (low_slot == 2'd0)) begin
        carrier_integrator[c] <= result;
      end else if (write_back && (low_channel == 2'(c)) && (low_slot == 2'd2)) begin
        code_integrator[c] <= result;
      end
    end
  end

endmodule
