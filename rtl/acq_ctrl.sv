module acq_ctrl #(
  parameter int NUM_CORRELATORS = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       acq_enable,
  input  logic [9:0]                 acq_code,
  input  logic [23:0]                doppler_start,
  input  logic [23:0]                doppler_step,
  input  logic [7:0]                 bin_count,
  input  logic                       acq_start,

  output logic                       replay_start,
  input  logic                       replay_valid,
  input  logic [5:0]                 replay_code,

  output logic                       bank_enable,
  output logic [5:0]                 wiped_i,
  output logic [5:0]                 wiped_q,
  output logic [NUM_CORRELATORS-1:0] code_taps,
  output logic                       restart,
  output logic                       dump,

  output logic                       search_start,
  output logic                       power_dump,
  output logic                       power_half,
  output logic [10:0]                power_phase,
  output logic [7:0]                 power_bin,
  input  logic                       power_busy,

  output logic                       acq_busy,
  output logic                       acq_done,
  output logic [31:0]                acq_passes,
  output logic [31:0]                acq_pass_cycles
);

  localparam int          GROUPS       = NUM_CORRELATORS / 16;
  localparam int          PASSES       = (2046 + NUM_CORRELATORS - 1) / NUM_CORRELATORS;
  localparam logic [4:0]  LAST_PASS    = 5'(PASSES - 1);
  localparam logic [10:0] WIDTH        = 11'(NUM_CORRELATORS);
  localparam logic [10:0] FIRST_TARGET = 11'(2047 - NUM_CORRELATORS);
  localparam logic [11:0] LAST_SAMPLE  = 12'd4091;
  localparam logic [11:0] HALF_SAMPLE  = 12'd2045;
  localparam logic [11:0] NEAR_END     = 12'd4080;

  typedef enum logic [1:0] {
    IDLE,
    PRELOAD,
    RUN,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    SHADOW_IDLE,
    SHADOW_SEEK,
    SHADOW_FILL,
    SHADOW_READY
  } shadow_state_t;

  state_t        state;
  shadow_state_t shadow_state;

  logic          final_pass;
  logic          last_bin;
  logic          complete;
  logic          finish_armed;
  logic [4:0]    pass;
  logic [7:0]    bin;
  logic [10:0]   pass_phase;
  logic [23:0]   bin_word;
  logic [15:0]   pass_timer;
  logic [15:0]   pass_longest;
  logic          pass_begin;
  logic          pass_decide;
  logic          accept;
  logic [23:0]   bin_next;
  logic [4:1]    bin_carry;
  logic [11:0]   sample_index;
  logic [4:0]    stage_valid;
  logic [5:0]    stage_first;
  logic [3:0]    stage_last;
  logic [5:0]    stage_end;
  logic [5:0]    stage_half;
  logic [3:0]    stage_odd;
  logic [4:0]    stage_middle;

  // pass start and end
  assign last_bin    = ({1'b0, bin} + 9'd1) >= {1'b0, bin_count};
  assign final_pass  = (pass == LAST_PASS) && last_bin;
  assign accept      = acq_start && acq_enable && (state == IDLE);
  assign pass_begin  = (state == PRELOAD) && (shadow_state == SHADOW_READY) && acq_enable;
  assign pass_decide = (state == RUN) && replay_valid && (sample_index == NEAR_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      acq_busy        <= 1'b0;
      bank_enable     <= 1'b0;
      acq_done        <= 1'b0;
      search_start    <= 1'b0;
      replay_start    <= 1'b0;
      complete        <= 1'b0;
      finish_armed    <= 1'b0;
      pass_timer      <= '0;
    end else begin
      acq_done     <= 1'b0;
      search_start <= 1'b0;
      replay_start <= 1'b0;

      if (pass_timer != 16'd0) begin
        pass_timer <= pass_timer + 16'd1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state        <= PRELOAD;
            acq_busy     <= 1'b1;
            bank_enable  <= 1'b1;
            search_start <= 1'b1;
            complete     <= 1'b0;
          end
        end

        PRELOAD: begin
          if (!acq_enable) begin
            state       <= IDLE;
            acq_busy    <= 1'b0;
            bank_enable <= 1'b0;
          end else if (pass_begin) begin
            state        <= RUN;
            replay_start <= 1'b1;
            pass_timer   <= 16'd1;
          end
        end

        RUN: begin
          if (pass_decide) begin
            if (final_pass || !acq_enable) begin
              state    <= FINISH;
              complete <= final_pass;
            end else begin
              replay_start <= 1'b1;
              pass_timer   <= 16'd1;
            end
          end
        end

        FINISH: begin
          // the final dump ends the last pass, and the search ends when its map writes are done
          if (power_dump && power_half) begin
            finish_armed <= 1'b1;
            pass_timer   <= '0;
          end
          if (finish_armed && !power_busy) begin
            state        <= IDLE;
            finish_armed <= 1'b0;
            acq_busy     <= 1'b0;
            bank_enable  <= 1'b0;
            acq_done     <= complete;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pass and bin counts, clocked at a start, a pass end and a dump
  logic count_clk;
  logic count_enable;
  logic next_pass;
  logic pass_timed;

  assign next_pass    = pass_decide && !final_pass && acq_enable;
  assign pass_timed   = next_pass || ((state == FINISH) && power_dump && power_half);
  // also open in reset, since a two-state simulation that starts in reset sees no reset edge
  assign count_enable = accept || next_pass || (power_dump && power_half) || !rst_n;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass         <= '0;
      bin          <= '0;
      pass_phase   <= '0;
      bin_word     <= '0;
      pass_longest <= '0;
      acq_passes   <= '0;
    end else if (accept) begin
      pass         <= '0;
      bin          <= '0;
      pass_phase   <= '0;
      bin_word     <= doppler_start;
      pass_longest <= '0;
      acq_passes   <= '0;
    end else begin
      if (power_dump && power_half) begin
        acq_passes <= acq_passes + 32'd1;
      end

      if (pass_timed && (pass_timer > pass_longest)) begin
        pass_longest <= pass_timer;
      end

      if (next_pass && (pass == LAST_PASS)) begin
        pass       <= '0;
        pass_phase <= '0;
        bin        <= bin + 8'd1;
        bin_word   <= bin_next;
      end else if (next_pass) begin
        pass       <= pass + 5'd1;
        pass_phase <= pass_phase + WIDTH;
      end
    end
  end

  assign acq_pass_cycles = {16'd0, pass_longest};

  // next bin word, six bits a cycle, since bin_word and the step hold for a whole bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_next  <= '0;
      bin_carry <= '0;
    end else begin
      {bin_carry[1], bin_next[5:0]} <= 7'(bin_word[5:0]) + 7'(doppler_step[5:0]);
      for (int k = 1; k < 4; k++) begin
        {bin_carry[k+1], bin_next[6*k +: 6]} <= 7'(bin_word[6*k +: 6]) + 7'(doppler_step[6*k +: 6])
                                                + 7'(bin_carry[k]);
      end
    end
  end

  // sample index of the replayed stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (accept) begin
      sample_index <= '0;
    end else if (replay_valid) begin
      sample_index <= (sample_index == LAST_SAMPLE) ? 12'd0 : sample_index + 12'd1;
    end
  end

  // sample tags by stage: 0 is the replayed sample, 1 to 3 follow the carrier phase parts,
  // 4 holds the wipe-off terms and 5 the broadcast sample
  logic [5:0] code_delay [1:3];

  assign stage_valid[0]  = replay_valid;
  assign stage_first[0]  = replay_valid && (sample_index == 12'd0);
  assign stage_middle[0] = replay_valid && (sample_index == HALF_SAMPLE + 12'd1);
  assign stage_last[0]   = replay_valid && (sample_index == LAST_SAMPLE);
  assign stage_end[0]    = replay_valid && (sample_index == HALF_SAMPLE || sample_index == LAST_SAMPLE);
  assign stage_half[0]   = sample_index > HALF_SAMPLE;
  assign stage_odd[0]    = sample_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[4:1]  <= '0;
      stage_first[5:1]  <= '0;
      stage_last[3:1]   <= '0;
      stage_end[5:1]    <= '0;
      stage_half[5:1]   <= '0;
      stage_odd[3:1]    <= '0;
      stage_middle[4:1] <= '0;
    end else begin
      stage_valid[4:1]  <= stage_valid[3:0];
      stage_first[5:1]  <= stage_first[4:0];
      stage_last[3:1]   <= stage_last[2:0];
      stage_end[5:1]    <= stage_end[4:0];
      stage_half[5:1]   <= stage_half[4:0];
      stage_odd[3:1]    <= stage_odd[2:0];
      stage_middle[4:1] <= stage_middle[3:0];
    end
  end

  always_ff @(posedge clk) begin
    code_delay[1] <= replay_code;
    code_delay[2] <= code_delay[1];
    code_delay[3] <= code_delay[2];
  end

  // carrier phase n f in four six-bit parts, each a stage later than the one below it with
  // the carry registered between them. every part returns to zero after the last sample of a
  // pass and reloads its part of the bin word then, so a new bin starts exactly at sample 0.
  logic [5:0] phase_part [4];
  logic [5:0] word_part  [4];
  logic [6:0] part_sum   [4];
  logic [3:1] phase_carry;

  for (genvar k = 0; k < 4; k++) begin : carrier
    if (k == 0) begin : lowest
      assign part_sum[k] = 7'(phase_part[k]) + 7'(word_part[k]);
    end else begin : upper
      assign part_sum[k] = 7'(phase_part[k]) + 7'(word_part[k]) + 7'(phase_carry[k]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_part[k] <= '0;
        word_part[k]  <= '0;
      end else begin
        if (accept) begin
          word_part[k] <= doppler_start[6*k +: 6];
        end else if (stage_last[k]) begin
          word_part[k] <= bin_word[6*k +: 6];
        end

        if (stage_valid[k]) begin
          phase_part[k] <= stage_last[k] ? 6'd0 : part_sum[k][5:0];
        end
      end
    end

    if (k < 3) begin : carry
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          phase_carry[k+1] <= 1'b0;
        end else begin
          phase_carry[k+1] <= stage_valid[k] && !stage_last[k] && part_sum[k][6];
        end
      end
    end
  end

  // wipe-off terms. the broadcast sample is WI + 31 on even and WI + 32 on odd samples (WQ
  // likewise), and a correlator takes its complement for a replica chip of 1. each chip spans one
  // even and one odd sample of a dump, so every chip adds its wiped pair plus exactly 63.
  function automatic logic signed [2:0] carrier_cos(input logic [2:0] j);
    case (j)
      3'd0, 3'd7: carrier_cos = 3'sd2;
      3'd1, 3'd6: carrier_cos = 3'sd1;
      3'd2, 3'd5: carrier_cos = -3'sd1;
      default:    carrier_cos = -3'sd2;
    endcase
  endfunction

  function automatic logic signed [2:0] carrier_sin(input logic [2:0] j);
    case (j)
      3'd1, 3'd2: carrier_sin = 3'sd2;
      3'd0, 3'd3: carrier_sin = 3'sd1;
      3'd4, 3'd7: carrier_sin = -3'sd1;
      default:    carrier_sin = -3'sd2;
    endcase
  endfunction

  function automatic logic [5:0] offset_term(input logic [2:0] code, input logic signed [2:0] weight,
                                             input logic [5:0] offset);
    logic signed [6:0] level;
    logic signed [6:0] product;
    level       = signed'({3'b000, code, 1'b0}) - 7'sd7;
    product     = level * 7'(weight);
    offset_term = 6'(product + signed'({1'b0, offset}));
  endfunction

  logic [2:0] carrier_j;
  logic [2:0] code_i;
  logic [2:0] code_q;
  logic [5:0] odd_offset;
  logic [4:0] ic_term;
  logic [5:0] qs_term;
  logic [4:0] qc_term;
  logic [5:0] is_term;

  assign carrier_j  = phase_part[3][5:3];
  assign code_i     = code_delay[3][5:3];
  assign code_q     = code_delay[3][2:0];
  assign odd_offset = stage_odd[3] ? 6'd18 : 6'd17;

  always_ff @(posedge clk) begin
    ic_term <= 5'(offset_term(code_i, carrier_cos(carrier_j), 6'd14));
    qs_term <= offset_term(code_q, carrier_sin(carrier_j), odd_offset);
    qc_term <= 5'(offset_term(code_q, carrier_cos(carrier_j), 6'd14));
    is_term <= offset_term(code_i, -carrier_sin(carrier_j), odd_offset);
  end

  // first broadcast stage
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      wiped_i <= 6'(ic_term) + qs_term;
      wiped_q <= 6'(qc_term) + is_term;
    end
  end

  // the correlators restart with samples 0 and 2046 and dump one cycle after samples 2045 and
  // 4091. what they add between passes is discarded by the restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart     <= 1'b0;
      dump        <= 1'b0;
      power_dump  <= 1'b0;
      power_half  <= 1'b0;
      power_phase <= '0;
      power_bin   <= '0;
    end else begin
      restart    <= stage_valid[4] && (stage_first[4] || stage_middle[4]);
      dump       <= stage_end[5];
      power_dump <= stage_end[5];
      if (stage_end[5]) begin
        power_half <= stage_half[5];
      end
      if (stage_first[5]) begin
        power_phase <= pass_phase;
        power_bin   <= bin;
      end
    end
  end

  // gold code generators: G1 and G2 with a half-chip flag
  typedef struct packed {
    logic [9:0] g1;
    logic [9:0] g2;
    logic       half;
  } generator_t;

  function automatic generator_t chip_step(input generator_t generator);
    chip_step    = generator;
    chip_step.g1 = {generator.g1[8:0], generator.g1[2] ^ generator.g1[9]};
    chip_step.g2 = {generator.g2[8:0], generator.g2[1] ^ generator.g2[2] ^ generator.g2[5]
                                       ^ generator.g2[7] ^ generator.g2[8] ^ generator.g2[9]};
  endfunction

  function automatic generator_t half_step(input generator_t generator);
    half_step      = generator.half ? chip_step(generator) : generator;
    half_step.half = !generator.half;
  endfunction

  generator_t main_generator;
  generator_t shadow_generator;
  logic       main_chip;
  logic       shadow_chip;

  assign main_chip   = main_generator.g1[9] ^ main_generator.g2[9];
  assign shadow_chip = shadow_generator.g1[9] ^ shadow_generator.g2[9];

  // shadow generator: from chip 0 it seeks to the first half-chip of the next pass's line,
  // which is always odd, then fills the shadow line with NUM_CORRELATORS half-chips
  logic [10:0]       shadow_target;
  logic [10:0]       target_next;
  logic [9:0]        seek_count;
  logic [7:0]        fill_count;
  logic [GROUPS-1:0] fill_copy;
  logic              swap;
  logic              main_load;
  logic [GROUPS-1:0] load_copy;

  assign swap        = stage_valid[4] && stage_first[4];
  assign target_next = (pass == LAST_PASS)      ? FIRST_TARGET :
                       (shadow_target >= WIDTH) ? shadow_target - WIDTH :
                                                  shadow_target + 11'd2046 - WIDTH;

  logic shadow_clk;
  logic shadow_enable;

  assign shadow_enable = accept || main_load || (shadow_state == SHADOW_SEEK)
                      || (shadow_state == SHADOW_FILL) || !rst_n;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_state     <= SHADOW_IDLE;
      shadow_generator <= '0;
      shadow_target    <= '0;
      seek_count       <= '0;
      fill_count       <= '0;
      fill_copy        <= '0;
    end else begin
      if (accept || main_load) begin
        shadow_state     <= SHADOW_SEEK;
        shadow_generator <= {10'h3FF, acq_code, 1'b0};
        shadow_target    <= accept ? FIRST_TARGET : target_next;
        seek_count       <= accept ? FIRST_TARGET[10:1] : target_next[10:1];
      end else begin
        case (shadow_state)
          SHADOW_SEEK: begin
            if (seek_count != 10'd0) begin
              shadow_generator <= chip_step(shadow_generator);
              seek_count       <= seek_count - 10'd1;
            end else begin
              shadow_generator.half <= 1'b1;
              shadow_state          <= SHADOW_FILL;
              fill_copy             <= '1;
              fill_count            <= 8'(NUM_CORRELATORS);
            end
          end

          SHADOW_FILL: begin
            shadow_generator <= half_step(shadow_generator);
            fill_count       <= fill_count - 8'd1;
            if (fill_count == 8'd1) begin
              shadow_state <= SHADOW_READY;
              fill_copy    <= '0;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // main generator: loaded from the shadow generator with the line, then one half-chip a cycle.
  // the shadow generator restarts for the next pass in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_load      <= 1'b0;
      load_copy      <= '0;
      main_generator <= '0;
    end else begin
      main_load <= swap;
      load_copy <= {GROUPS{swap}};
      if (main_load) begin
        main_generator <= shadow_generator;
      end else if (state != IDLE) begin
        main_generator <= half_step(main_generator);
      end
    end
  end

  // code lines: tap k holds the replica of phase p NUM_CORRELATORS + k for the sample that
  // the correlators add in the same cycle. load and fill controls have one copy a group.
  logic [NUM_CORRELATORS-1:0] shadow_line;
  logic [NUM_CORRELATORS-1:0] main_line;

  for (genvar g = 0; g < GROUPS; g++) begin : line_group
    logic shadow_in;
    logic main_in;
    logic fill_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_copy[g]),
      .test_enable (test_enable),
      .gated_clk   (fill_clk)
    );

    if (g == 0) begin : head
      assign shadow_in = shadow_chip;
      assign main_in   = main_chip;
    end else begin : tail
      assign shadow_in = shadow_line[16*g-1];
      assign main_in   = main_line[16*g-1];
    end

    always_ff @(posedge fill_clk) begin
      shadow_line[16*g +: 16] <= {shadow_line[16*g +: 15], shadow_in};
    end

    always_ff @(posedge clk) begin
      if (load_copy[g]) begin
        main_line[16*g +: 16] <= shadow_line[16*g +: 16];
      end else begin
        main_line[16*g +: 16] <= {main_line[16*g +: 15], main_in};
      end
    end
  end

  assign code_taps = main_line;

endmodule
