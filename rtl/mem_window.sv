module mem_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              reset_request_n,

  // bridge from the bus slave (axi_clk registers, stable while request is high)
  input  logic              request,
  input  logic              write,
  input  logic [9:0]        address,
  input  logic [31:0]       write_data,
  input  logic [3:0]        write_strobe,
  output logic              acknowledge,
  output logic [31:0]       read_data,
  output logic              error,

  // configuration
  input  logic              fe_enable,
  input  logic              acq_enable,

  // commands
  output logic              queue_pop,
  output logic              dec_restart,
  output logic              snap_start,
  output logic              acq_start,
  output logic [3:0]        ch_start,

  // events
  input  logic              wake_set,
  input  logic              queue_loss,
  input  logic              acq_done,
  input  logic              snap_done,
  input  logic              snap_error,
  input  logic              crc_pass,
  output logic              wake_irq,

  // status
  input  logic              acq_busy,
  input  logic              snap_busy,
  input  logic              symbol_parity,
  input  logic              branch_offset,
  input  logic              queue_full,
  input  logic              queue_locked,
  input  logic [3:0]        trk_running,
  input  logic [31:0]       acq_passes,
  input  logic [31:0]       acq_pass_cycles,
  input  logic [15:0]       peak_power,
  input  logic [10:0]       peak_phase,
  input  logic [7:0]        peak_bin,
  input  logic [10:0]       sample_count,
  input  logic [10:0]       snap_t0,
  input  logic [31:0]       crc_passes,
  input  logic [10:0]       last_message,
  input  logic [6:0]        queue_count,
  input  logic [5:0]        queue_head,
  input  logic [31:0]       queue_discards,
  input  logic [31:0]       queue_drops,
  input  logic [31:0]       match_status,
  input  logic [31:0]       decoded_bits,
  input  logic [31:0]       flips,

  // channel status
  input  logic [3:0][31:0]  ch_epochs,
  input  logic [3:0][17:0]  ch_early_i,
  input  logic [3:0][17:0]  ch_early_q,
  input  logic [3:0][17:0]  ch_prompt_i,
  input  logic [3:0][17:0]  ch_prompt_q,
  input  logic [3:0][17:0]  ch_late_i,
  input  logic [3:0][17:0]  ch_late_q,
  input  logic [3:0][31:0]  ch_carrier_word,
  input  logic [3:0][31:0]  ch_code_word,

  // QUEUE_DATA
  output logic              queue_read_request,
  input  logic              queue_read_done,
  input  logic [31:0]       queue_read_data,

  // INJECT
  output logic              inject_push,
  output logic [2:0]        inject_code,
  input  logic              inject_full,

  // engine ports
  input  logic              snap_cs,
  input  logic              snap_we,
  input  logic [3:0]        snap_wmask,
  input  logic [9:0]        snap_addr,
  input  logic [31:0]       snap_wdata,
  output logic [31:0]       snap_rdata,
  input  logic              pmap_cs,
  input  logic              pmap_we,
  input  logic [3:0]        pmap_wmask,
  input  logic [9:0]        pmap_addr,
  input  logic [31:0]       pmap_wdata,
  output logic [31:0]       pmap_rdata,
  input  logic              surv_cs,
  input  logic              surv_we,
  input  logic [3:0]        surv_wmask,
  input  logic [8:0]        surv_addr,
  input  logic [31:0]       surv_wdata,
  output logic [31:0]       surv_rdata,
  input  logic              msgq_cs,
  input  logic              msgq_we,
  input  logic [3:0]        msgq_wmask,
  input  logic [8:0]        msgq_addr,
  input  logic [31:0]       msgq_wdata,
  output logic [31:0]       msgq_rdata,
  input  logic              region_cs,
  input  logic              region_we,
  input  logic [3:0]        region_wmask,
  input  logic [7:0]        region_addr,
  input  logic [31:0]       region_wdata,
  output logic [31:0]       region_rdata,

  // macro ports
  output logic              snap0_sram_cs,
  output logic              snap1_sram_cs,
  output logic              snap_sram_we,
  output logic [3:0]        snap_sram_wmask,
  output logic [8:0]        snap_sram_addr,
  output logic [31:0]       snap_sram_wdata,
  input  logic [31:0]       snap0_sram_rdata,
  input  logic [31:0]       snap1_sram_rdata,
  output logic              pmap0_sram_cs,
  output logic              pmap1_sram_cs,
  output logic              pmap_sram_we,
  output logic [3:0]        pmap_sram_wmask,
  output logic [8:0]        pmap_sram_addr,
  output logic [31:0]       pmap_sram_wdata,
  input  logic [31:0]       pmap0_sram_rdata,
  input  logic [31:0]       pmap1_sram_rdata,
  output logic              surv_sram_cs,
  output logic              surv_sram_we,
  output logic [3:0]        surv_sram_wmask,
  output logic [8:0]        surv_sram_addr,
  output logic [31:0]       surv_sram_wdata,
  input  logic [31:0]       surv_sram_rdata,
  output logic              msgq_sram_cs,
  output logic              msgq_sram_we,
  output logic [3:0]        msgq_sram_wmask,
  output logic [8:0]        msgq_sram_addr,
  output logic [31:0]       msgq_sram_wdata,
  input  logic [31:0]       msgq_sram_rdata,
  output logic              region_sram_cs,
  output logic              region_sram_we,
  output logic [3:0]        region_sram_wmask,
  output logic [7:0]        region_sram_addr,
  output logic [31:0]       region_sram_wdata,
  input  logic [31:0]       region_sram_rdata
);

  // core register word addresses
  localparam logic [9:0] STATUS          = 10'h040;
  localparam logic [9:0] EVENTS          = 10'h041;
  localparam logic [9:0] COMMAND         = 10'h042;
  localparam logic [9:0] ACQ_PASSES      = 10'h043;
  localparam logic [9:0] ACQ_PASS_CYCLES = 10'h044;
  localparam logic [9:0] PEAK_POWER      = 10'h045;
  localparam logic [9:0] PEAK_PHASE      = 10'h046;
  localparam logic [9:0] PEAK_BIN        = 10'h047;
  localparam logic [9:0] SAMPLE_COUNT    = 10'h048;
  localparam logic [9:0] SNAP_T0         = 10'h049;
  localparam logic [9:0] CRC_PASSES      = 10'h04A;
  localparam logic [9:0] LAST_MESSAGE    = 10'h04B;
  localparam logic [9:0] QUEUE_STATUS    = 10'h04C;
  localparam logic [9:0] QUEUE_DISCARDS  = 10'h04D;
  localparam logic [9:0] QUEUE_DROPS     = 10'h04E;
  localparam logic [9:0] MATCH           = 10'h04F;
  localparam logic [9:0] INJECT          = 10'h050;
  localparam logic [9:0] DECODED_BITS    = 10'h051;
  localparam logic [9:0] FLIPS           = 10'h052;
  localparam logic [9:0] WINDOW_SELECT   = 10'h0C0;
  localparam logic [9:0] WINDOW_ADDRESS  = 10'h0C1;
  localparam logic [9:0] WINDOW_DATA     = 10'h0C2;
  localparam logic [9:0] QUEUE_DATA      = 10'h0C3;

  typedef enum logic [2:0] {
    IDLE,
    COMMAND_SEQUENCE,
    WINDOW_WAIT,
    WINDOW_READ,
    QUEUE_WAIT,
    INJECT_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        start;
  logic [7:0]  command_bits;
  logic [2:0]  command_step;
  logic [5:0]  events;
  logic [5:0]  event_set;
  logic [5:0]  event_clear;
  logic [2:0]  window_select;
  logic [9:0]  window_address;
  logic        window_engine_busy;
  logic        window_go;
  logic        window_read_second;
  logic [31:0] window_rdata;
  logic [31:0] register_value;
  logic [31:0] channel_value;
  logic [1:0]  channel;
  logic        queue_read_sent;
  logic        live;
  logic        withdrawn;
  logic        finish;

  // the core acts once on a request that it has not yet acknowledged
  // no access starts once the core reset request is seen, since the bus side then answers SLVERR
  assign live = request && reset_request_n;
  assign start = state == IDLE && live;

  // register read mux
  assign channel = address[5:4];

  always_comb begin
    case (address[3:0])
      4'd0:    channel_value = ch_epochs[channel];
      4'd1:    channel_value = 32'(signed'(ch_early_i[channel]));
      4'd2:    channel_value = 32'(signed'(ch_early_q[channel]));
      4'd3:    channel_value = 32'(signed'(ch_prompt_i[channel]));
      4'd4:    channel_value = 32'(signed'(ch_prompt_q[channel]));
      4'd5:    channel_value = 32'(signed'(ch_late_i[channel]));
      4'd6:    channel_value = 32'(signed'(ch_late_q[channel]));
      4'd7:    channel_value = ch_carrier_word[channel];
      4'd8:    channel_value = ch_code_word[channel];
      default: channel_value = 32'd0;
    endcase
  end

  always_comb begin
    register_value = 32'd0;
    case (address)
      STATUS:          register_value = {20'd0, trk_running, 2'd0, queue_locked, queue_full, branch_offset, symbol_parity, snap_busy, acq_busy};
      EVENTS:          register_value = {26'd0, events};
      ACQ_PASSES:      register_value = acq_passes;
      ACQ_PASS_CYCLES: register_value = acq_pass_cycles;
      PEAK_POWER:      register_value = {16'd0, peak_power};
      PEAK_PHASE:      register_value = {21'd0, peak_phase};
      PEAK_BIN:        register_value = {24'd0, peak_bin};
      SAMPLE_COUNT:    register_value = {21'd0, sample_count};
      SNAP_T0:         register_value = {21'd0, snap_t0};
      CRC_PASSES:      register_value = crc_passes;
      LAST_MESSAGE:    register_value = {21'd0, last_message};
      QUEUE_STATUS:    register_value = {15'd0, queue_locked, 2'd0, queue_head, 1'd0, queue_count};
      QUEUE_DISCARDS:  register_value = queue_discards;
      QUEUE_DROPS:     register_value = queue_drops;
      MATCH:           register_value = match_status;
      DECODED_BITS:    register_value = decoded_bits;
      FLIPS:           register_value = flips;
      WINDOW_SELECT:   register_value = {29'd0, window_select};
      WINDOW_ADDRESS:  register_value = {22'd0, window_address};
      default: begin
        if (address[9:6] == 4'b0010) begin
          register_value = channel_value;
        end
      end
    endcase
  end

  // window port, engine first
  always_comb begin
    case (window_select)
      3'd0:    window_engine_busy = snap_cs;
      3'd1:    window_engine_busy = pmap_cs;
      3'd2:    window_engine_busy = surv_cs;
      3'd3:    window_engine_busy = msgq_cs;
      default: window_engine_busy = region_cs;
    endcase
  end

  assign window_go = state == WINDOW_WAIT && !window_engine_busy && reset_request_n;

  // request sequence
  // an operation that has begun completes after a bus reset withdraws its request, unacknowledged
  always_comb begin
    case (state)
      COMMAND_SEQUENCE: finish = command_step == 3'd4;
      WINDOW_WAIT:      finish = window_go && write;
      WINDOW_READ:      finish = window_read_second;
      QUEUE_WAIT:       finish = queue_read_done;
      INJECT_WAIT:      finish = !inject_full && reset_request_n;
      default:          finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
      error <= 1'b0;
      command_bits <= 8'd0;
      command_step <= 3'd0;
      window_select <= 3'd0;
      window_address <= 10'd0;
      window_read_second <= 1'b0;
      queue_read_sent <= 1'b0;
    end else begin
      if (state != IDLE && state != DONE && !request) begin
        withdrawn <= 1'b1;
      end

      if (finish) begin
        withdrawn <= 1'b0;
        if (withdrawn || !request) begin
          state <= IDLE;
        end else begin
          state <= DONE;
          acknowledge <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (live) begin
            error <= 1'b0;
            state <= DONE;
            acknowledge <= 1'b1;
            if (write) begin
              case (address)
                COMMAND: begin
                  command_bits <= write_data[7:0];
                  command_step <= 3'd0;
                  state <= COMMAND_SEQUENCE;
                  acknowledge <= 1'b0;
                end
                WINDOW_SELECT: begin
                  window_select <= write_data[2:0];
                end
                WINDOW_ADDRESS: begin
                  window_address <= write_data[9:0];
                end
                INJECT: begin
                  state <= INJECT_WAIT;
                  acknowledge <= 1'b0;
                end
                default: begin
                end
              endcase
            end else begin
              if (address == QUEUE_DATA) begin
                queue_read_sent <= 1'b0;
                state <= QUEUE_WAIT;
                acknowledge <= 1'b0;
              end
            end
            if (address == WINDOW_DATA) begin
              if (window_select > 3'd4) begin
                error <= 1'b1;
              end else begin
                state <= WINDOW_WAIT;
                acknowledge <= 1'b0;
              end
            end
          end
        end

        COMMAND_SEQUENCE: begin
          command_step <= command_step + 3'd1;
        end

        // a wait for the port is dropped with the request, a made access completes
        WINDOW_WAIT: begin
          if (window_go) begin
            if (write) begin
              window_address <= window_address + 10'd1;
            end else begin
              window_read_second <= 1'b0;
              state <= WINDOW_READ;
            end
          end else if (!live) begin
            state <= IDLE;
          end
        end

        WINDOW_READ: begin
          window_read_second <= 1'b1;
          if (window_read_second) begin
            window_address <= window_address + 10'd1;
          end
        end

        QUEUE_WAIT: begin
          queue_read_sent <= 1'b1;
        end

        INJECT_WAIT: begin
          if (!finish && !live) begin
            state <= IDLE;
          end
        end

        DONE: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // read data, clocked when an access starts and when a read result arrives
  logic read_clk;
  logic window_read_done;
  logic queue_read_taken;

  assign window_read_done = state == WINDOW_READ && window_read_second;
  assign queue_read_taken = state == QUEUE_WAIT && queue_read_done;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (start || window_read_done || queue_read_taken || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else if (start) begin
      read_data <= write ? 32'd0 : register_value;
    end else if (window_read_done) begin
      read_data <= window_rdata;
    end else begin
      read_data <= queue_read_data;
    end
  end

  // command pulses, one cycle apart in the order of the interface
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_pop <= 1'b0;
      dec_restart <= 1'b0;
      snap_start <= 1'b0;
      acq_start <= 1'b0;
      ch_start <= 4'd0;
    end else begin
      queue_pop <= state == COMMAND_SEQUENCE && command_step == 3'd0 && command_bits[3];
      dec_restart <= state == COMMAND_SEQUENCE && command_step == 3'd1 && command_bits[2];
      snap_start <= state == COMMAND_SEQUENCE && command_step == 3'd2 && command_bits[1] && fe_enable && !snap_busy;
      acq_start <= state == COMMAND_SEQUENCE && command_step == 3'd3 && command_bits[0] && acq_enable && !acq_busy;
      ch_start <= state == COMMAND_SEQUENCE && command_step == 3'd4 ? command_bits[7:4] : 4'd0;
    end
  end

  // queue and injection handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_request <= 1'b0;
      inject_push <= 1'b0;
      inject_code <= 3'd0;
    end else begin
      queue_read_request <= state == QUEUE_WAIT && !queue_read_sent && !queue_read_done;
      inject_push <= state == INJECT_WAIT && finish;
      if (state == INJECT_WAIT) begin
        inject_code <= write_data[2:0];
      end
    end
  end

  // events, where a set wins over a clear in the same cycle
  assign event_set = {crc_pass, snap_error, snap_done, acq_done, queue_loss, wake_set};
  assign event_clear = start && write && address == EVENTS ? write_data[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 6'd0;
      wake_irq <= 1'b0;
    end else begin
      events <= event_set | (events & ~event_clear);
      wake_irq <= events[0];
    end
  end

  // memory ports
  logic snap_window;
  logic pmap_window;
  logic surv_window;
  logic msgq_window;
  logic region_window;
  logic snap_read;
  logic pmap_read;
  logic snap_high_issued;
  logic snap_high_data;
  logic pmap_high_issued;
  logic pmap_high_data;
  logic window_high;

  assign snap_window = window_go && window_select == 3'd0;
  assign pmap_window = window_go && window_select == 3'd1;
  assign surv_window = window_go && window_select == 3'd2;
  assign msgq_window = window_go && window_select == 3'd3;
  assign region_window = window_go && window_select == 3'd4;
  assign window_high = window_address[9];

  assign snap0_sram_cs = snap_cs ? !snap_addr[9] : snap_window && !window_high;
  assign snap1_sram_cs = snap_cs ? snap_addr[9] : snap_window && window_high;
  assign snap_sram_we = snap_cs ? snap_we : write;
  assign snap_sram_wmask = snap_cs ? snap_wmask : write_strobe;
  assign snap_sram_addr = snap_cs ? snap_addr[8:0] : window_address[8:0];
  assign snap_sram_wdata = snap_cs ? snap_wdata : write_data;

  assign pmap0_sram_cs = pmap_cs ? !pmap_addr[9] : pmap_window && !window_high;
  assign pmap1_sram_cs = pmap_cs ? pmap_addr[9] : pmap_window && window_high;
  assign pmap_sram_we = pmap_cs ? pmap_we : write;
  assign pmap_sram_wmask = pmap_cs ? pmap_wmask : write_strobe;
  assign pmap_sram_addr = pmap_cs ? pmap_addr[8:0] : window_address[8:0];
  assign pmap_sram_wdata = pmap_cs ? pmap_wdata : write_data;

  assign surv_sram_cs = surv_cs || surv_window;
  assign surv_sram_we = surv_cs ? surv_we : write;
  assign surv_sram_wmask = surv_cs ? surv_wmask : write_strobe;
  assign surv_sram_addr = surv_cs ? surv_addr : window_address[8:0];
  assign surv_sram_wdata = surv_cs ? surv_wdata : write_data;

  assign msgq_sram_cs = msgq_cs || msgq_window;
  assign msgq_sram_we = msgq_cs ? msgq_we : write;
  assign msgq_sram_wmask = msgq_cs ? msgq_wmask : write_strobe;
  assign msgq_sram_addr = msgq_cs ? msgq_addr : window_address[8:0];
  assign msgq_sram_wdata = msgq_cs ? msgq_wdata : write_data;

  assign region_sram_cs = region_cs || region_window;
  assign region_sram_we = region_cs ? region_we : write;
  assign region_sram_wmask = region_cs ? region_wmask : write_strobe;
  assign region_sram_addr = region_cs ? region_addr : window_address[7:0];
  assign region_sram_wdata = region_cs ? region_wdata : write_data;

  // read data of the split memories follows the macro of the last read, two edges late
  assign snap_read = snap0_sram_cs || snap1_sram_cs ? !snap_sram_we : 1'b0;
  assign pmap_read = pmap0_sram_cs || pmap1_sram_cs ? !pmap_sram_we : 1'b0;

  always_ff @(posedge clk) begin
    if (snap_read) begin
      snap_high_issued <= snap1_sram_cs;
    end
    if (pmap_read) begin
      pmap_high_issued <= pmap1_sram_cs;
    end
    snap_high_data <= snap_high_issued;
    pmap_high_data <= pmap_high_issued;
  end

  assign snap_rdata = snap_high_data ? snap1_sram_rdata : snap0_sram_rdata;
  assign pmap_rdata = pmap_high_data ? pmap1_sram_rdata : pmap0_sram_rdata;
  assign surv_rdata = surv_sram_rdata;
  assign msgq_rdata = msgq_sram_rdata;
  assign region_rdata = region_sram_rdata;

  always_comb begin
    case (window_select)
      3'd0:    window_rdata = snap_rdata;
      3'd1:    window_rdata = pmap_rdata;
      3'd2:    window_rdata = surv_rdata;
      3'd3:    window_rdata = msgq_rdata;
      default: window_rdata = region_rdata;
    endcase
  end

endmodule
