module region_match (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         report_start,
  input  logic [249:0] report_bits,
  input  logic         report_inverted,
  output logic         region_cs,
  output logic         region_we,
  output logic [3:0]   region_wmask,
  output logic [7:0]   region_addr,
  output logic [31:0]  region_wdata,
  input  logic [31:0]  region_rdata,
  output logic         match_done,
  output logic         match_found,
  output logic [31:0]  match_status
);

  logic         report_is_44;

  logic         read_pending;
  logic         data_pending;

  logic [8:0]   entry_shift;
  logic         entry_usable;
  logic [15:0]  entry_mask;

  logic         stage_valid;
  logic         stage_usable;
  logic [7:0]   stage_shift;
  logic [15:1]  stage_mask;     // bit 0 of the width mask is always set
  logic [15:0]  stage_value;
  logic         stage_condition;
  logic         stage_chained;

  logic [142:0] shifted_128;
  logic [78:0]  shifted_64;
  logic [46:0]  shifted_32;
  logic [30:0]  shifted_16;
  logic [22:0]  shifted_8;
  logic [18:0]  shifted_4;
  logic [16:0]  shifted_2;
  logic [15:0]  shifted_1;
  logic [15:0]  field;
  logic         compare_valid;
  logic         compare_usable;
  logic         compare_condition;
  logic         compare_chained;
  logic         compare_equal;
  logic [7:0]   compare_index;
  logic         holds;
  logic         previous_holds;
  logic         new_match;

  // report_bits holds message bit 0 in its top bit, so a field ending at bit e sits at bit 249 - e
  assign report_is_44 = !(report_bits[236] ^ report_inverted);

  // table reads, one entry a cycle
  assign region_we    = 1'b0;
  assign region_wmask = 4'd0;
  assign region_wdata = 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_cs    <= 1'b0;
      region_addr  <= 8'd0;
      read_pending <= 1'b0;
      data_pending <= 1'b0;
    end else begin
      read_pending <= region_cs;
      data_pending <= read_pending;
      if (report_start) begin
        region_cs   <= 1'b1;
        region_addr <= 8'd0;
      end else if (region_cs) begin
        region_cs   <= (region_addr != 8'd255);
        region_addr <= region_addr + 8'd1;
      end
    end
  end

  // stage registers, clocked while table data moves through them
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = data_pending || stage_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // stage 1: field position, range, type and width mask
  assign entry_shift  = 9'd249 - {1'b0, region_rdata[29:22]} - {5'd0, region_rdata[21:18]};
  assign entry_usable = region_rdata[31] && (region_rdata[30] == report_is_44) && !entry_shift[8];
  assign entry_mask   = 16'hFFFF >> (4'd15 - region_rdata[21:18]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= data_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (data_pending) begin
      stage_usable    <= entry_usable;
      stage_shift     <= entry_shift[7:0];
      stage_mask      <= entry_mask[15:1];
      stage_value     <= region_rdata[15:0];
      stage_condition <= region_rdata[17];
      stage_chained   <= region_rdata[16];
    end
  end

  // stage 2: field, polarity and compare; the largest shift step goes first and keeps only the bits
  // that can still reach the field
  assign shifted_128 = stage_shift[7] ? {21'd0, report_bits[249:128]} : report_bits[142:0];
  assign shifted_64  = stage_shift[6] ? shifted_128[142:64] : shifted_128[78:0];
  assign shifted_32  = stage_shift[5] ? shifted_64[78:32] : shifted_64[46:0];
  assign shifted_16  = stage_shift[4] ? shifted_32[46:16] : shifted_32[30:0];
  assign shifted_8   = stage_shift[3] ? shifted_16[30:8] : shifted_16[22:0];
  assign shifted_4   = stage_shift[2] ? shifted_8[22:4] : shifted_8[18:0];
  assign shifted_2   = stage_shift[1] ? shifted_4[18:2] : shifted_4[16:0];
  assign shifted_1   = stage_shift[0] ? shifted_2[16:1] : shifted_2[15:0];
  assign field       = (shifted_1 ^ {16{report_inverted}}) & {stage_mask, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_index <= 8'd0;
    end else begin
      compare_valid <= stage_valid;
      if (report_start) begin
        compare_index <= 8'd0;
      end else if (compare_valid) begin
        compare_index <= compare_index + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      compare_usable    <= stage_usable;
      compare_condition <= stage_condition;
      compare_chained   <= stage_chained;
      compare_equal     <= (field == stage_value);
    end
  end

  // stage 3: chain and the lowest match
  assign holds     = compare_usable && compare_equal && (!compare_chained || previous_holds);
  assign new_match = compare_valid && holds && !compare_condition && !match_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_holds <= 1'b0;
      match_found    <= 1'b0;
      match_done     <= 1'b0;
      match_status   <= 32'd0;
    end else begin
      match_done <= compare_valid && (compare_index == 8'd255);
      if (report_start) begin
        previous_holds <= 1'b0;
        match_found    <= 1'b0;
      end else if (compare_valid) begin
        previous_holds <= holds;
      end
      if (new_match) begin
        match_found  <= 1'b1;
        match_status <= {1'b1, 23'd0, compare_index};
      end
    end
  end

endmodule
