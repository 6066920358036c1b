module fe_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_enable,
  input  logic [7:0]  requant_threshold,
  input  logic        fifo_valid,
  input  logic [5:0]  fifo_sample,
  output logic        sample_valid,
  output logic [5:0]  sample_code,
  output logic [10:0] sample_count,
  output logic [10:0] next_sample_count
);

  logic       enable_previous;
  logic       restart;
  logic       take;
  logic       group_end;
  logic [3:0] group_index;
  logic [6:0] sum_i;
  logic [6:0] sum_q;
  logic [6:0] sum_i_next;
  logic [6:0] sum_q_next;

  logic       total_valid;
  logic [6:0] total_i;
  logic [6:0] total_q;

  logic       magnitude_valid;
  logic       negative_i;
  logic       negative_q;
  logic [7:0] magnitude_i;
  logic [7:0] magnitude_q;
  logic [6:0] offset_i;
  logic [6:0] offset_q;

  logic [9:0] threshold_triple;
  logic [1:0] level_i;
  logic [1:0] level_q;

  // group of 16 codes; a code sum of 56 is a value sum of zero
  assign restart    = fe_enable && !enable_previous;
  assign take       = fe_enable && fifo_valid;
  assign group_end  = (group_index == 4'd15) && !restart;
  assign sum_i_next = (restart ? 7'd0 : sum_i) + {4'd0, fifo_sample[5:3]};
  assign sum_q_next = (restart ? 7'd0 : sum_q) + {4'd0, fifo_sample[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      group_index     <= 4'd0;
      sum_i           <= 7'd0;
      sum_q           <= 7'd0;
      total_valid     <= 1'b0;
      total_i         <= 7'd0;
      total_q         <= 7'd0;
    end else begin
      enable_previous <= fe_enable;
      total_valid     <= take && group_end;
      if (take) begin
        group_index <= restart ? 4'd1 : group_index + 4'd1;
        sum_i       <= group_end ? 7'd0 : sum_i_next;
        sum_q       <= group_end ? 7'd0 : sum_q_next;
      end else if (restart) begin
        group_index <= 4'd0;
        sum_i       <= 7'd0;
        sum_q       <= 7'd0;
      end
      if (take && group_end) begin
        total_i <= sum_i_next;
        total_q <= sum_q_next;
      end
    end
  end

  // magnitude and sign of 2 * total - 112
  assign offset_i = total_i - 7'd56;
  assign offset_q = total_q - 7'd56;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      negative_i      <= 1'b0;
      negative_q      <= 1'b0;
      magnitude_i     <= 8'd0;
      magnitude_q     <= 8'd0;
    end else begin
      magnitude_valid <= total_valid && fe_enable;
      if (total_valid) begin
        negative_i  <= offset_i[6];
        negative_q  <= offset_q[6];
        magnitude_i <= offset_i[6] ? {7'd0 - offset_i, 1'b0} : {offset_i, 1'b0};
        magnitude_q <= offset_q[6] ? {7'd0 - offset_q, 1'b0} : {offset_q, 1'b0};
      end
    end
  end

  // requantization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_triple <= 10'd0;
    end else begin
      threshold_triple <= {2'd0, requant_threshold} + {1'b0, requant_threshold, 1'b0};
    end
  end

  always_comb begin
    if ({2'd0, magnitude_i} >= threshold_triple) begin
      level_i = 2'd3;
    end else if ({1'b0, magnitude_i} >= {requant_threshold, 1'b0}) begin
      level_i = 2'd2;
    end else if (magnitude_i >= requant_threshold) begin
      level_i = 2'd1;
    end else begin
      level_i = 2'd0;
    end
  end

  always_comb begin
    if ({2'd0, magnitude_q} >= threshold_triple) begin
      level_q = 2'd3;
    end else if ({1'b0, magnitude_q} >= {requant_threshold, 1'b0}) begin
      level_q = 2'd2;
    end else if (magnitude_q >= requant_threshold) begin
      level_q = 2'd1;
    end else begin
      level_q = 2'd0;
    end
  end

  // output and sample counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid      <= 1'b0;
      sample_code       <= 6'd0;
      sample_count      <= 11'd0;
      next_sample_count <= 11'd0;
    end else begin
      sample_valid <= magnitude_valid && fe_enable;
      if (restart) begin
        next_sample_count <= 11'd0;
      end else if (magnitude_valid && fe_enable) begin
        sample_code[5:3]  <= negative_i ? 3'd3 - {1'b0, level_i} : 3'd4 + {1'b0, level_i};
        sample_code[2:0]  <= negative_q ? 3'd3 - {1'b0, level_q} : 3'd4 + {1'b0, level_q};
        sample_count      <= next_sample_count;
        next_sample_count <= (next_sample_count == 11'd2045) ? 11'd0 : next_sample_count + 11'd1;
      end
    end
  end

endmodule
