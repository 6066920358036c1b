module reg_bank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // access from the bus slave
  input  logic              write_enable,
  input  logic [4:0]        write_index,
  input  logic [31:0]       write_data,
  input  logic [3:0]        write_strobe,
  input  logic [4:0]        read_index,
  output logic [31:0]       read_data,

  // CONTROL
  output logic              fe_enable,
  output logic              acq_enable,
  output logic              dec_enable,
  output logic              dec_inject,
  output logic [1:0]        dec_channel,
  output logic [3:0]        trk_enable,
  output logic [3:0]        loop_enable,

  // front end and acquisition
  output logic [7:0]        requant_threshold,
  output logic [9:0]        acq_code,
  output logic [23:0]       acq_doppler_start,
  output logic [23:0]       acq_doppler_step,
  output logic [7:0]        bin_count,
  output logic [3:0]        power_shift,

  // decoder and loops
  output logic [7:0]        traceback_depth,
  output logic [15:0]       flip_symbols,
  output logic [4:0]        carrier_prop,
  output logic [4:0]        carrier_int,
  output logic [4:0]        code_prop,
  output logic [4:0]        code_int,

  // channels
  output logic [3:0][9:0]   ch_code,
  output logic [3:0][31:0]  ch_carrier,
  output logic [3:0][31:0]  ch_code_rate,
  output logic [3:0][10:0]  ch_start_count
);

  // word index is address bits 6 to 2; indices 9 to 15 are not mapped
  function automatic logic [31:0] implemented_bits(int index);
    case (index)
      1:       return 32'h0000_FF3F;
      2:       return 32'h0000_00FF;
      3:       return 32'h0000_03FF;
      4:       return 32'h00FF_FFFF;
      5:       return 32'h00FF_FFFF;
      6:       return 32'h0000_0FFF;
      7:       return 32'hFFFF_00FF;
      8:       return 32'h1F1F_1F1F;
      default: begin
        if (index >= 16) begin
          case (index % 4)
            0:       return 32'h0000_03FF;
            3:       return 32'h0000_07FF;
            default: return 32'hFFFF_FFFF;
          endcase
        end
        return 32'h0000_0000;
      end
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int index);
    case (index)
      0:       return 32'h0DC2_0001;
      2:       return 32'h0000_000A;
      3:       return 32'h0000_03FF;
      6:       return 32'h0000_0801;
      7:       return 32'h07D0_0030;
      8:       return 32'h1010_1010;
      default: begin
        if (index >= 16) begin
          case (index % 4)
            0:       return 32'h0000_03FF;
            2:       return 32'h8000_0000;
            default: return 32'h0000_0000;
          endcase
        end
        return 32'h0000_0000;
      end
    endcase
  endfunction

  logic [31:0] word [32];
  logic        write_clk;

  // also open in reset, since a two-state simulation that starts in reset sees no reset edge
  clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // registers with byte strobes
  // bits outside implemented_bits keep their reset value, so ID and unlisted bits are constants
  for (genvar i = 0; i < 32; i++) begin : g_word
    localparam logic [31:0] MASK = implemented_bits(i);
    localparam logic [31:0] RESET = reset_value(i);

    logic [31:0] byte_enable;

    assign byte_enable = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        word[i] <= RESET;
      end else if (write_enable && write_index == 5'(i)) begin
        word[i] <= (word[i] & ~(byte_enable & MASK)) | (write_data & byte_enable & MASK);
      end
    end
  end

  assign read_data = word[read_index];

  // fields
  assign fe_enable         = word[1][0];
  assign acq_enable        = word[1][1];
  assign dec_enable        = word[1][2];
  assign dec_inject        = word[1][3];
  assign dec_channel       = word[1][5:4];
  assign trk_enable        = word[1][11:8];
  assign loop_enable       = word[1][15:12];
  assign requant_threshold = word[2][7:0];
  assign acq_code          = word[3][9:0];
  assign acq_doppler_start = word[4][23:0];
  assign acq_doppler_step  = word[5][23:0];
  assign bin_count         = word[6][7:0];
  assign power_shift       = word[6][11:8];
  assign traceback_depth   = word[7][7:0];
  assign flip_symbols      = word[7][31:16];
  assign carrier_prop      = word[8][4:0];
  assign carrier_int       = word[8][12:8];
  assign code_prop         = word[8][20:16];
  assign code_int          = word[8][28:24];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign ch_code[c]        = word[16 + 4 * c][9:0];
    assign ch_carrier[c]     = word[17 + 4 * c];
    assign ch_code_rate[c]   = word[18 + 4 * c];
    assign ch_start_count[c] = word[19 + 4 * c][10:0];
  end

endmodule
