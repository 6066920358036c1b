module snapshot_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        fe_enable,
  input  logic        fe_in_reset,
  input  logic        snap_start,

  input  logic        sample_valid,
  input  logic [5:0]  sample_code,
  input  logic [10:0] sample_count,

  input  logic        replay_start,
  output logic        replay_valid,
  output logic [5:0]  replay_code,

  output logic        snap_busy,
  output logic        snap_done,
  output logic        snap_error,
  output logic [10:0] snap_t0,

  output logic        snap_cs,
  output logic        snap_we,
  output logic [3:0]  snap_wmask,
  output logic [9:0]  snap_addr,
  output logic [31:0] snap_wdata,
  input  logic [31:0] snap_rdata
);

  localparam logic [11:0] LAST_SAMPLE = 12'd4091;
  localparam logic [9:0]  LAST_WORD   = 10'd818;

  logic        capture_taking;
  logic [11:0] capture_count;
  logic [2:0]  capture_slot;
  logic [9:0]  capture_word;
  logic [29:0] capture_data;
  logic        write_pending;
  logic        write_final;
  logic        capture_abort;
  logic        capture_begin;
  logic        capture_sample;

  logic        replaying;
  logic        replay_queued;
  logic [2:0]  read_timer;
  logic [9:0]  read_word;
  logic [2:0]  read_pipe;
  logic [2:0]  read_last_pipe;
  logic [23:0] replay_hold;
  logic [2:0]  replay_left;

  logic        read_now;
  logic        write_now;

  // the replay owns one cycle in five, and a finished capture word waits at most one cycle.
  // decimated samples are at least 16 cycles apart, so the word is written before it is reused.
  assign read_now       = replaying && (read_timer == 3'd0);
  assign write_now      = write_pending && !read_now;
  assign capture_abort  = snap_busy && (!fe_enable || fe_in_reset);
  assign capture_begin  = snap_start && fe_enable && !snap_busy;
  assign capture_sample = capture_taking && sample_valid;

  // capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_busy      <= 1'b0;
      snap_done      <= 1'b0;
      snap_error     <= 1'b0;
      capture_taking <= 1'b0;
      write_pending  <= 1'b0;
      write_final    <= 1'b0;
    end else begin
      snap_done  <= 1'b0;
      snap_error <= 1'b0;

      if (capture_abort) begin
        snap_busy      <= 1'b0;
        snap_error     <= 1'b1;
        capture_taking <= 1'b0;
        write_pending  <= 1'b0;
      end else if (capture_begin) begin
        snap_busy      <= 1'b1;
        capture_taking <= 1'b1;
      end else begin
        if (capture_sample) begin
          if (capture_slot == 3'd4 || capture_count == LAST_SAMPLE) begin
            write_pending <= 1'b1;
            write_final   <= (capture_count == LAST_SAMPLE);
          end

          if (capture_count == LAST_SAMPLE) begin
            capture_taking <= 1'b0;
          end
        end

        if (write_now) begin
          write_pending <= 1'b0;
          if (write_final) begin
            snap_busy <= 1'b0;
            snap_done <= 1'b1;
          end
        end
      end
    end
  end

  // capture counters, the word being filled and the write data
  logic capture_clk;
  logic capture_enable;

  // also open in reset, since a two-state simulation that starts in reset sees no reset edge
  assign capture_enable = capture_begin || capture_sample || write_now || !rst_n;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_t0       <= '0;
      capture_count <= '0;
      capture_slot  <= '0;
      capture_word  <= '0;
      capture_data  <= '0;
      snap_wdata    <= '0;
    end else begin
      if (write_now) begin
        snap_wdata <= {2'b00, capture_data};
      end

      // a start never meets an abort, since it needs the capture idle
      if (capture_begin) begin
        capture_count <= '0;
        capture_slot  <= '0;
        capture_word  <= '0;
      end else if (!capture_abort) begin
        if (capture_sample) begin
          for (int s = 0; s < 5; s++) begin
            if (capture_slot == 3'(s)) begin
              capture_data[6*s +: 6] <= sample_code;
            end else if (capture_slot == 3'd0) begin
              capture_data[6*s +: 6] <= '0;
            end
          end

          if (capture_count == 12'd0) begin
            snap_t0 <= sample_count;
          end

          if (capture_slot == 3'd4 || capture_count == LAST_SAMPLE) begin
            capture_slot <= '0;
          end else begin
            capture_slot <= capture_slot + 3'd1;
          end

          capture_count <= capture_count + 12'd1;
        end

        if (write_now) begin
          capture_word <= capture_word + 10'd1;
        end
      end
    end
  end

  // replay reads, one word every five cycles, and a queued replay follows without a break
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replaying     <= 1'b0;
      replay_queued <= 1'b0;
      read_timer    <= '0;
      read_word     <= '0;
    end else begin
      if (read_now) begin
        read_timer <= 3'd4;
        if (read_word == LAST_WORD) begin
          read_word     <= '0;
          replaying     <= replay_queued || replay_start;
          replay_queued <= 1'b0;
        end else begin
          read_word     <= read_word + 10'd1;
          replay_queued <= replay_queued || replay_start;
        end
      end else if (replaying) begin
        read_timer    <= read_timer - 3'd1;
        replay_queued <= replay_queued || replay_start;
      end else if (replay_start) begin
        replaying  <= 1'b1;
        read_timer <= 3'd0;
        read_word  <= '0;
      end
    end
  end

  // memory port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_cs   <= 1'b0;
      snap_we   <= 1'b0;
      snap_addr <= '0;
    end else begin
      snap_cs <= read_now || write_now;
      snap_we <= write_now;
      if (read_now) begin
        snap_addr <= read_word;
      end else if (write_now) begin
        snap_addr <= capture_word;
      end
    end
  end

  assign snap_wmask = 4'hF;

  // read data is usable three cycles after the read is decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe      <= '0;
      read_last_pipe <= '0;
    end else begin
      read_pipe      <= {read_pipe[1:0], read_now};
      read_last_pipe <= {read_last_pipe[1:0], read_now && (read_word == LAST_WORD)};
    end
  end

  // sample output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_code  <= '0;
      replay_hold  <= '0;
      replay_left  <= '0;
    end else begin
      if (read_pipe[2]) begin
        replay_valid <= 1'b1;
        replay_code  <= snap_rdata[5:0];
        replay_hold  <= snap_rdata[29:6];
        replay_left  <= read_last_pipe[2] ? 3'd1 : 3'd4;
      end else if (replay_left != 3'd0) begin
        replay_valid <= 1'b1;
        replay_code  <= replay_hold[5:0];
        replay_hold  <= {6'd0, replay_hold[23:6]};
        replay_left  <= replay_left - 3'd1;
      end else begin
        replay_valid <= 1'b0;
      end
    end
  end

endmodule
