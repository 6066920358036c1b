module msg_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         report_start,
  input  logic [249:0] report_bits,
  input  logic         report_inverted,
  input  logic         match_done,
  input  logic         match_found,
  output logic         report_done,
  input  logic         queue_pop,
  input  logic         queue_read_request,
  output logic         queue_read_done,
  output logic [31:0]  queue_read_data,
  output logic         msgq_cs,
  output logic         msgq_we,
  output logic [3:0]   msgq_wmask,
  output logic [8:0]   msgq_addr,
  output logic [31:0]  msgq_wdata,
  input  logic [31:0]  msgq_rdata,
  output logic [6:0]   queue_count,
  output logic [5:0]   queue_head,
  output logic         queue_locked,
  output logic         queue_full,
  output logic [31:0]  queue_discards,
  output logic [31:0]  queue_drops,
  output logic         wake_set,
  output logic         queue_loss
);

  logic [31:0]  message_word [8];
  logic [31:0]  report_word;
  logic [31:0]  polarity_mask;

  logic         pop_taken;
  logic         full_after_pop;
  logic         discard;
  logic         drop;
  logic         store;
  logic         discarded;
  logic         dropped;

  logic         writing;
  logic [2:0]   write_word;
  logic [5:0]   write_slot;
  logic         final_write;

  logic [2:0]   word_index;
  logic         read_pending;
  logic         serve_read;
  logic         read_issued;
  logic         read_captured;
  logic         read_returned;

  // report word for the write sequencer
  for (genvar k = 0; k < 7; k++) begin : g_word
    assign message_word[k] = report_bits[249 - 32 * k -: 32];
  end
  assign message_word[7] = {report_bits[25:0], 6'd0};

  assign polarity_mask = (write_word == 3'd7) ? 32'hFFFF_FFC0 : 32'hFFFF_FFFF;
  assign report_word   = (message_word[write_word] ^ (report_inverted ? polarity_mask : 32'd0))
                         | {26'd0, (write_word == 3'd7) && report_inverted, 5'd0};

  // arrival rule, with a pop in the same cycle taken first
  assign pop_taken      = queue_pop && (queue_count != 7'd0);
  assign full_after_pop = (queue_count == 7'd64) && !queue_pop;
  assign discard        = report_start && full_after_pop && !queue_locked;
  assign drop           = report_start && full_after_pop && queue_locked;
  assign store          = report_start && !drop;

  assign queue_full = (queue_count == 7'd64);
  assign queue_loss = discarded || dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count  <= 7'd0;
      queue_head   <= 6'd0;
      queue_locked <= 1'b0;
      word_index   <= 3'd0;
      discarded    <= 1'b0;
      dropped      <= 1'b0;
    end else begin
      discarded <= discard;
      dropped   <= drop;

      if (pop_taken || discard) begin
        queue_head <= queue_head + 6'd1;
      end
      queue_count <= queue_count - {6'd0, pop_taken || discard} + {6'd0, final_write};

      if (queue_pop) begin
        queue_locked <= 1'b0;
        word_index   <= 3'd0;
      end else if (serve_read && (queue_count != 7'd0)) begin
        queue_locked <= 1'b1;
        word_index   <= word_index + 3'd1;
      end
    end
  end

  // loss counters and the memory port registers, clocked for a loss, a write and a read
  logic gated_clk;
  logic gate_enable;

  // also open in reset, since a two-state simulation that starts in reset sees no reset edge
  assign gate_enable = writing || serve_read || discarded || dropped || !rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_discards <= 32'd0;
      queue_drops    <= 32'd0;
    end else begin
      if (discarded) begin
        queue_discards <= queue_discards + 32'd1;
      end
      if (dropped) begin
        queue_drops <= queue_drops + 32'd1;
      end
    end
  end

  // report sequence: eight writes or a drop, then the wake once the matcher is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing     <= 1'b0;
      write_word  <= 3'd0;
      write_slot  <= 6'd0;
      final_write <= 1'b0;
      wake_set    <= 1'b0;
      report_done <= 1'b0;
    end else begin
      final_write <= writing && (write_word == 3'd7);
      wake_set    <= match_done && match_found;
      report_done <= match_done;
      if (store) begin
        writing    <= 1'b1;
        write_word <= 3'd0;
        write_slot <= queue_head + queue_count[5:0];
      end else if (writing) begin
        write_word <= write_word + 3'd1;
        writing    <= (write_word != 3'd7);
      end
    end
  end

  // the matcher needs over 256 cycles and the writes ten, so COUNT is always updated first
  always_ff @(posedge clk) begin
    assert (!(match_done && (writing || final_write)));
  end

  // QUEUE_DATA reads wait for the report writes and for a pop in the same cycle
  assign serve_read = read_pending && !writing && !report_start && !queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_issued     <= 1'b0;
      read_captured   <= 1'b0;
      read_returned   <= 1'b0;
      queue_read_done <= 1'b0;
    end else begin
      read_issued     <= serve_read && (queue_count != 7'd0);
      read_captured   <= read_issued;
      read_returned   <= read_captured;
      queue_read_done <= read_captured || (serve_read && (queue_count == 7'd0));
      if (queue_read_request) begin
        read_pending <= 1'b1;
      end else if (serve_read) begin
        read_pending <= 1'b0;
      end
    end
  end

  // read data is valid with queue_read_done, straight from the memory's output register
  assign queue_read_data = msgq_rdata & {32{read_returned}};

  // memory port, driven from flops
  assign msgq_wmask = 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msgq_cs <= 1'b0;
      msgq_we <= 1'b0;
    end else begin
      msgq_cs <= writing || (serve_read && (queue_count != 7'd0));
      msgq_we <= writing;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (writing) begin
      msgq_addr  <= {write_slot, write_word};
      msgq_wdata <= report_word;
    end else if (serve_read) begin
      msgq_addr <= {queue_head, word_index};
    end
  end

endmodule
