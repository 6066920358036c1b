module viterbi_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        dec_restart,
  input  logic [7:0]  traceback_depth,

  input  logic        step_valid,
  input  logic [63:0] decisions,
  input  logic [5:0]  best_state,
  output logic        step_ready,

  output logic        surv_cs,
  output logic        surv_we,
  output logic [3:0]  surv_wmask,
  output logic [8:0]  surv_addr,
  output logic [31:0] surv_wdata,
  input  logic [31:0] surv_rdata,

  output logic        bit_valid,
  output logic        bit_value,
  output logic [31:0] decoded_bits
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_LOW,
    WRITE_HIGH,
    TRACE,
    DRAIN,
    GUARD
  } trace_state_t;

  trace_state_t state;
  logic [7:0]   position;
  logic         wrapped;
  logic [7:0]   depth;
  logic [7:0]   read_step;
  logic [7:0]   reads_left;
  logic [1:0]   issued;
  logic [2:0]   in_flight;
  logic [5:0]   trace_state;
  logic [1:0]   guard_count;
  logic         deep_enough;
  logic         address_bit;
  logic         decision;

  // the unit holds in IDLE, so its clock runs only for a step and a restart. depth is read in
  // WRITE_HIGH, two edges after the gate opens.
  logic gated_clk;
  logic gate_enable;

  // also open in reset, since a two-state simulation that starts in reset sees no reset edge
  assign gate_enable = (state != IDLE) || step_valid || dec_restart || !rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // traceback depth, limited to 35 to 200 steps
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 8'd35;
    end else if (traceback_depth < 8'd35) begin
      depth <= 8'd35;
    end else if (traceback_depth > 8'd200) begin
      depth <= 8'd200;
    end else begin
      depth <= traceback_depth;
    end
  end

  assign deep_enough = wrapped || (position >= depth);
  assign step_ready  = (state == IDLE);
  assign surv_wmask  = 4'hF;

  // the state register holds s(k-3) while read k is set up, and s(k)[5] = s(k-3)[2]
  always_comb begin
    case (issued)
      2'd0:    address_bit = trace_state[5];
      2'd1:    address_bit = trace_state[4];
      2'd2:    address_bit = trace_state[3];
      default: address_bit = trace_state[2];
    endcase
  end

  assign decision = surv_rdata[trace_state[4:0]];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      position     <= '0;
      wrapped      <= 1'b0;
      read_step    <= '0;
      reads_left   <= '0;
      issued       <= '0;
      in_flight    <= '0;
      trace_state  <= '0;
      guard_count  <= '0;
      surv_cs      <= 1'b0;
      surv_we      <= 1'b0;
      surv_addr    <= '0;
      bit_valid    <= 1'b0;
      bit_value    <= 1'b0;
      decoded_bits <= '0;
    end else if (dec_restart) begin
      state        <= IDLE;
      position     <= '0;
      wrapped      <= 1'b0;
      in_flight    <= '0;
      guard_count  <= '0;
      surv_cs      <= 1'b0;
      surv_we      <= 1'b0;
      bit_valid    <= 1'b0;
      decoded_bits <= '0;
    end else begin
      bit_valid <= 1'b0;
      in_flight <= {in_flight[1:0], 1'b0};
      surv_cs   <= 1'b0;
      surv_we   <= 1'b0;

      // decision bit of the read that left the pipeline
      if (in_flight[2]) begin
        trace_state <= {trace_state[4:0], decision};
      end

      case (state)
        IDLE: begin
          if (step_valid) begin
            state       <= WRITE_LOW;
            trace_state <= best_state;
            surv_cs     <= 1'b1;
            surv_we     <= 1'b1;
            surv_addr   <= {position, 1'b0};
          end
        end
        WRITE_LOW: begin
          state     <= WRITE_HIGH;
          surv_cs   <= 1'b1;
          surv_we   <= 1'b1;
          surv_addr <= {position, 1'b1};
        end
        WRITE_HIGH: begin
          read_step  <= position;
          reads_left <= depth;
          issued     <= '0;
          position   <= position + 8'd1;
          if (position == 8'd255) begin
            wrapped <= 1'b1;
          end
          if (deep_enough) begin
            state <= TRACE;
          end else begin
            state <= GUARD;
          end
        end
        TRACE: begin
          surv_cs    <= 1'b1;
          surv_addr  <= {read_step, address_bit};
          in_flight[0] <= 1'b1;
          read_step  <= read_step - 8'd1;
          reads_left <= reads_left - 8'd1;
          if (issued != 2'd3) begin
            issued <= issued + 2'd1;
          end
          if (reads_left == 8'd1) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (in_flight == 3'b100) begin
            state        <= GUARD;
            bit_valid    <= 1'b1;
            bit_value    <= trace_state[4];
            decoded_bits <= decoded_bits + 32'd1;
          end
        end
        default: begin
        end
      endcase

      // a CRC pass on the bit just put out reaches the flip counter before the next symbol
      if (state == GUARD) begin
        guard_count <= guard_count + 2'd1;
        if (guard_count == 2'd3) begin
          state <= IDLE;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((state == IDLE) && step_valid) begin
      surv_wdata <= decisions[31:0];
    end else if (state == WRITE_LOW) begin
      surv_wdata <= decisions[63:32];
    end
  end

endmodule
