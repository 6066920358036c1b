module frame_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         dec_restart,
  input  logic         bit_valid,
  input  logic         bit_value,
  input  logic         report_done,
  output logic         crc_pass,
  output logic [31:0]  crc_passes,
  output logic [10:0]  last_message,
  output logic         report_start,
  output logic [249:0] report_bits,
  output logic         report_inverted
);

  // generator without its x^24 term, x^250 mod generator, and the remainder of 250 ones
  localparam logic [23:0] CRC_POLY     = 24'h864CFB;
  localparam logic [23:0] CRC_LEAVING  = 24'hFCF385;
  localparam logic [23:0] CRC_ALL_ONES = 24'hD66AD5;

  logic [15:0]  pending;
  logic [4:0]   pending_write;
  logic [4:0]   pending_read;
  logic         pending_empty;
  logic         pending_full;
  logic         push;

  logic [249:0] window;
  logic [23:0]  remainder;
  logic [23:0]  remainder_shifted;
  logic [7:0]   bit_count;
  logic         new_bit;
  logic         shift;
  logic         checking;
  logic         window_full;
  logic         busy;

  logic [7:0]   preamble;
  logic [1:0]   preamble_index;
  logic         preamble_normal;
  logic         preamble_inverted;
  logic         found_normal;
  logic         found_inverted;
  logic         found;
  logic [5:0]   message_type;
  logic         dc_report;

  // clock for the window, the check and the counters, which load only with a bit, a check or a restart
  logic gated_clk;
  logic gate_enable;

  // also open in reset, since a two-state simulation that starts in reset sees no reset edge
  assign gate_enable = shift || dec_restart || push || crc_pass || found || !rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // bits wait here while the window is held for the matcher and the queue
  assign push          = bit_valid && !dec_restart;
  assign pending_empty = (pending_write == pending_read);
  assign pending_full  = (pending_write == {~pending_read[4], pending_read[3:0]});

  always_ff @(posedge gated_clk) begin
    if (push) begin
      pending[pending_write[3:0]] <= bit_value;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= 5'd0;
      pending_read  <= 5'd0;
    end else begin
      if (push) begin
        pending_write <= pending_write + 5'd1;
      end
      if (dec_restart) begin
        pending_read <= pending_write;
      end else if (shift) begin
        pending_read <= pending_read + 5'd1;
      end
    end
  end

  // the decoder delivers a bit at most every 32 cycles, so 16 bits cover a report of 270 cycles
  always_ff @(posedge clk) begin
    assert (!(push && pending_full));
  end

  // window and its remainder, one bit every other cycle so that each window is checked
  assign shift       = !busy && !checking && !dec_restart && !pending_empty;
  assign new_bit     = pending[pending_read[3:0]];
  assign window_full = (bit_count == 8'd250);

  assign remainder_shifted = {remainder[22:0], new_bit} ^ (remainder[23] ? CRC_POLY : 24'd0);

  always_ff @(posedge gated_clk) begin
    if (shift) begin
      window <= {window[248:0], new_bit};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= shift;
    end
  end

  // bits from before a restart are left out of the remainder, and the window is never cleared
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 24'd0;
      bit_count <= 8'd0;
    end else begin
      if (dec_restart) begin
        remainder <= 24'd0;
        bit_count <= 8'd0;
      end else if (shift) begin
        remainder <= remainder_shifted ^ ((window_full && window[249]) ? CRC_LEAVING : 24'd0);
        if (!window_full) begin
          bit_count <= bit_count + 8'd1;
        end
      end
    end
  end

  // check
  assign preamble          = window[249:242];
  assign preamble_normal   = (preamble == 8'h53) || (preamble == 8'h9A) || (preamble == 8'hC6);
  assign preamble_inverted = (preamble == 8'hAC) || (preamble == 8'h65) || (preamble == 8'h39);
  assign found_normal      = preamble_normal && (remainder == 24'd0);
  assign found_inverted    = preamble_inverted && (remainder == CRC_ALL_ONES);
  assign found             = checking && window_full && (found_normal || found_inverted);
  assign message_type      = window[241:236] ^ {6{found_inverted}};
  assign dc_report         = (message_type == 6'd43) || (message_type == 6'd44);

  always_comb begin
    if (preamble == 8'h53 || preamble == 8'hAC) begin
      preamble_index = 2'd0;
    end else if (preamble == 8'h9A || preamble == 8'h65) begin
      preamble_index = 2'd1;
    end else begin
      preamble_index = 2'd2;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_passes   <= 32'd0;
      last_message <= 11'd0;
    end else begin
      if (crc_pass) begin
        crc_passes <= crc_passes + 32'd1;
      end
      if (found) begin
        last_message <= {preamble_index, found_inverted, 2'd0, message_type};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_pass        <= 1'b0;
      report_start    <= 1'b0;
      report_inverted <= 1'b0;
      busy            <= 1'b0;
    end else begin
      crc_pass     <= found;
      report_start <= found && dc_report;
      if (found && dc_report) begin
        report_inverted <= found_inverted;
        busy            <= 1'b1;
      end else if (report_done) begin
        busy <= 1'b0;
      end
    end
  end

  assign report_bits = window;

endmodule
