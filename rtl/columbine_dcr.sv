module columbine_dcr #(
  parameter int NUM_CORRELATORS = 64
) (
  // clocks, resets and test
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        fe_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // front end
  input  logic        FE_CLK,
  input  logic [2:0]  FE_D,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // interrupt
  output logic        wake_irq
);

  // clock roots
  logic core_clk_root;
  logic axi_clk_root;
  logic fe_clk_root;

  clock_mux u_core_clk_mux (.func_clk(core_clk), .scan_clk(scan_clk), .test_mode(test_mode), .clk(core_clk_root));
  clock_mux u_axi_clk_mux  (.func_clk(axi_clk),  .scan_clk(scan_clk), .test_mode(test_mode), .clk(axi_clk_root));
  clock_mux u_fe_clk_mux   (.func_clk(FE_CLK),   .scan_clk(scan_clk), .test_mode(test_mode), .clk(fe_clk_root));

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_reset_request_n;
  logic core_rst_n_logic;
  logic axi_rst_n_logic;
  logic fe_rst_n_logic;
  logic fe_rst_n_core;
  logic core_rst_n_fe;
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;
  logic fe_in_reset;

  reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_request_n)
  );

  // the bus side sees the request four core cycles before core logic enters reset
  reset_delay #(.STAGES(4)) u_core_rst_delay (
    .clk       (core_clk_root),
    .rst_n_in  (core_reset_request_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_logic)
  );

  reset_sync u_axi_rst_sync (
    .clk       (axi_clk_root),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n_logic)
  );

  reset_sync_async u_fe_rst_sync (
    .clk       (fe_clk_root),
    .rst_n_in  (fe_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n_logic)
  );

  // fifo sides follow the reset of the other side
  reset_sync_async u_fifo_write_rst_sync (
    .clk       (fe_clk_root),
    .rst_n_in  (core_rst_n_logic),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_fe)
  );

  reset_sync u_fifo_read_rst_sync (
    .clk       (core_clk_root),
    .rst_n_in  (fe_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n_core)
  );

  assign fifo_write_rst_n = fe_rst_n_logic && core_rst_n_fe;
  assign fifo_read_rst_n = core_rst_n_logic && fe_rst_n_core;
  assign fe_in_reset = !fe_rst_n_core;

  // configuration registers
  logic              config_write_enable;
  logic [4:0]        config_write_index;
  logic [31:0]       config_write_data;
  logic [3:0]        config_write_strobe;
  logic [4:0]        config_read_index;
  logic [31:0]       config_read_data;
  logic              fe_enable;
  logic              acq_enable;
  logic              dec_enable;
  logic              dec_inject;
  logic [1:0]        dec_channel;
  logic [3:0]        trk_enable;
  logic [3:0]        loop_enable;
  logic [7:0]        requant_threshold;
  logic [9:0]        acq_code;
  logic [23:0]       acq_doppler_start;
  logic [23:0]       acq_doppler_step;
  logic [7:0]        bin_count;
  logic [3:0]        power_shift;
  logic [7:0]        traceback_depth;
  logic [15:0]       flip_symbols;
  logic [4:0]        carrier_prop;
  logic [4:0]        carrier_int;
  logic [4:0]        code_prop;
  logic [4:0]        code_int;
  logic [3:0][9:0]   ch_code;
  logic [3:0][31:0]  ch_carrier;
  logic [3:0][31:0]  ch_code_rate;
  logic [3:0][10:0]  ch_start_count;

  // bus bridge
  logic        core_request;
  logic        core_write;
  logic [9:0]  core_address;
  logic [31:0] core_write_data;
  logic [3:0]  core_write_strobe;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;

  axi_slave u_axi_slave (
    .clk                  (axi_clk_root),
    .rst_n                (axi_rst_n_logic),
    .core_reset_request_n (core_reset_request_n),
    .core_rst_n           (core_rst_n_logic),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .config_write_enable  (config_write_enable),
    .config_write_index   (config_write_index),
    .config_write_data    (config_write_data),
    .config_write_strobe  (config_write_strobe),
    .config_read_index    (config_read_index),
    .config_read_data     (config_read_data),
    .core_request         (core_request),
    .core_write           (core_write),
    .core_address         (core_address),
    .core_write_data      (core_write_data),
    .core_write_strobe    (core_write_strobe),
    .core_acknowledge     (core_acknowledge),
    .core_read_data       (core_read_data),
    .core_error           (core_error)
  );

  reg_bank u_reg_bank (
    .clk               (axi_clk_root),
    .rst_n             (axi_rst_n_logic),
    .test_enable       (scan_en),
    .write_enable      (config_write_enable),
    .write_index       (config_write_index),
    .write_data        (config_write_data),
    .write_strobe      (config_write_strobe),
    .read_index        (config_read_index),
    .read_data         (config_read_data),
    .fe_enable         (fe_enable),
    .acq_enable        (acq_enable),
    .dec_enable        (dec_enable),
    .dec_inject        (dec_inject),
    .dec_channel       (dec_channel),
    .trk_enable        (trk_enable),
    .loop_enable       (loop_enable),
    .requant_threshold (requant_threshold),
    .acq_code          (acq_code),
    .acq_doppler_start (acq_doppler_start),
    .acq_doppler_step  (acq_doppler_step),
    .bin_count         (bin_count),
    .power_shift       (power_shift),
    .traceback_depth   (traceback_depth),
    .flip_symbols      (flip_symbols),
    .carrier_prop      (carrier_prop),
    .carrier_int       (carrier_int),
    .code_prop         (code_prop),
    .code_int          (code_int),
    .ch_code           (ch_code),
    .ch_carrier        (ch_carrier),
    .ch_code_rate      (ch_code_rate),
    .ch_start_count    (ch_start_count)
  );

  // front end
  logic [5:0]  captured_sample;
  logic        fifo_valid;
  logic [5:0]  fifo_sample;
  logic        sample_valid;
  logic [5:0]  sample_code;
  logic [10:0] sample_count;
  logic [10:0] next_sample_count;

  fe_capture u_fe_capture (
    .clk     (fe_clk_root),
    .rst_n   (fe_rst_n_logic),
    .fe_data (FE_D),
    .sample  (captured_sample)
  );

  fe_fifo u_fe_fifo (
    .write_clk    (fe_clk_root),
    .write_rst_n  (fifo_write_rst_n),
    .write_sample (captured_sample),
    .read_clk     (core_clk_root),
    .read_rst_n   (fifo_read_rst_n),
    .read_valid   (fifo_valid),
    .read_sample  (fifo_sample)
  );

  fe_decimator u_fe_decimator (
    .clk               (core_clk_root),
    .rst_n             (core_rst_n_logic),
    .fe_enable         (fe_enable),
    .requant_threshold (requant_threshold),
    .fifo_valid        (fifo_valid),
    .fifo_sample       (fifo_sample),
    .sample_valid      (sample_valid),
    .sample_code       (sample_code),
    .sample_count      (sample_count),
    .next_sample_count (next_sample_count)
  );

  // commands and events
  logic        queue_pop;
  logic        dec_restart;
  logic        snap_start;
  logic        acq_start;
  logic [3:0]  ch_start;
  logic        wake_set;
  logic        queue_loss;
  logic        acq_done;
  logic        snap_done;
  logic        snap_error;
  logic        crc_pass;

  // snapshot and acquisition
  logic        replay_start;
  logic        replay_valid;
  logic [5:0]  replay_code;
  logic        snap_busy;
  logic [10:0] snap_t0;
  logic        snap_cs;
  logic        snap_we;
  logic [3:0]  snap_wmask;
  logic [9:0]  snap_addr;
  logic [31:0] snap_wdata;
  logic [31:0] snap_rdata;

  logic                       bank_enable;
  logic [5:0]                 wiped_i;
  logic [5:0]                 wiped_q;
  logic                       correlator_restart;
  logic [NUM_CORRELATORS-1:0] code_taps;
  logic                       correlator_dump;
  logic                       search_start;
  logic                       power_dump;
  logic                       power_half;
  logic [10:0]                power_phase;
  logic [7:0]                 power_bin;
  logic                       power_busy;
  logic                       acq_busy;
  logic [31:0]                acq_passes;
  logic [31:0]                acq_pass_cycles;
  logic                       chain_shift;
  logic [16:0]                chain_i;
  logic [16:0]                chain_q;
  logic [15:0]                peak_power;
  logic [10:0]                peak_phase;
  logic [7:0]                 peak_bin;
  logic                       pmap_cs;
  logic                       pmap_we;
  logic [3:0]                 pmap_wmask;
  logic [9:0]                 pmap_addr;
  logic [31:0]                pmap_wdata;
  logic [31:0]                pmap_rdata;

  snapshot_ctrl u_snapshot (
    .clk          (core_clk_root),
    .rst_n        (core_rst_n_logic),
    .test_enable  (scan_en),
    .fe_enable    (fe_enable),
    .fe_in_reset  (fe_in_reset),
    .snap_start   (snap_start),
    .sample_valid (sample_valid),
    .sample_code  (sample_code),
    .sample_count (sample_count),
    .replay_start (replay_start),
    .replay_valid (replay_valid),
    .replay_code  (replay_code),
    .snap_busy    (snap_busy),
    .snap_done    (snap_done),
    .snap_error   (snap_error),
    .snap_t0      (snap_t0),
    .snap_cs      (snap_cs),
    .snap_we      (snap_we),
    .snap_wmask   (snap_wmask),
    .snap_addr    (snap_addr),
    .snap_wdata   (snap_wdata),
    .snap_rdata   (snap_rdata)
  );

  acq_ctrl #(.NUM_CORRELATORS(NUM_CORRELATORS)) u_acq (
    .clk             (core_clk_root),
    .rst_n           (core_rst_n_logic),
    .test_enable     (scan_en),
    .acq_enable      (acq_enable),
    .acq_code        (acq_code),
    .doppler_start   (acq_doppler_start),
    .doppler_step    (acq_doppler_step),
    .bin_count       (bin_count),
    .acq_start       (acq_start),
    .replay_start    (replay_start),
    .replay_valid    (replay_valid),
    .replay_code     (replay_code),
    .bank_enable     (bank_enable),
    .wiped_i         (wiped_i),
    .wiped_q         (wiped_q),
    .code_taps       (code_taps),
    .restart         (correlator_restart),
    .dump            (correlator_dump),
    .search_start    (search_start),
    .power_dump      (power_dump),
    .power_half      (power_half),
    .power_phase     (power_phase),
    .power_bin       (power_bin),
    .power_busy      (power_busy),
    .acq_busy        (acq_busy),
    .acq_done        (acq_done),
    .acq_passes      (acq_passes),
    .acq_pass_cycles (acq_pass_cycles)
  );

  corr_bank #(.NUM_CORRELATORS(NUM_CORRELATORS)) u_corr_bank (
    .clk           (core_clk_root),
    .rst_n         (core_rst_n_logic),
    .test_enable   (scan_en),
    .bank_enable   (bank_enable),
    .wiped_i       (wiped_i),
    .wiped_q       (wiped_q),
    .code_taps     (code_taps),
    .restart       (correlator_restart),
    .dump          (correlator_dump),
    .chain_shift   (chain_shift),
    .chain_i       (chain_i),
    .chain_q       (chain_q)
  );

  power_unit #(.NUM_CORRELATORS(NUM_CORRELATORS)) u_power (
    .clk          (core_clk_root),
    .rst_n        (core_rst_n_logic),
    .test_enable  (scan_en),
    .power_shift  (power_shift),
    .search_start (search_start),
    .dump_start   (power_dump),
    .dump_half    (power_half),
    .dump_phase   (power_phase),
    .dump_bin     (power_bin),
    .chain_shift  (chain_shift),
    .chain_i      (chain_i),
    .chain_q      (chain_q),
    .busy         (power_busy),
    .peak_power   (peak_power),
    .peak_phase   (peak_phase),
    .peak_bin     (peak_bin),
    .pmap_cs      (pmap_cs),
    .pmap_we      (pmap_we),
    .pmap_wmask   (pmap_wmask),
    .pmap_addr    (pmap_addr),
    .pmap_wdata   (pmap_wdata),
    .pmap_rdata   (pmap_rdata)
  );

  // tracking
  logic [3:0]        trk_running;
  logic [3:0]        dump_valid;
  logic [3:0][6:0]   epoch_phase;
  logic [3:0][31:0]  ch_epochs;
  logic [3:0][17:0]  ch_early_i;
  logic [3:0][17:0]  ch_early_q;
  logic [3:0][17:0]  ch_prompt_i;
  logic [3:0][17:0]  ch_prompt_q;
  logic [3:0][17:0]  ch_late_i;
  logic [3:0][17:0]  ch_late_q;
  logic [3:0][31:0]  ch_carrier_word;
  logic [3:0][31:0]  ch_code_word;
  logic [3:0]        carrier_write;
  logic [3:0]        code_write;
  logic [31:0]       loop_word;

  trk_channel u_trk0 (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n_logic),
    .test_enable    (scan_en),
    .sample_valid   (sample_valid),
    .sample_code    (sample_code),
    .sample_count   (sample_count),
    .trk_enable     (trk_enable[0]),
    .channel_start  (ch_start[0]),
    .code_init      (ch_code[0]),
    .carrier_init   (ch_carrier[0]),
    .code_rate_init (ch_code_rate[0]),
    .start_count    (ch_start_count[0]),
    .carrier_write  (carrier_write[0]),
    .code_write     (code_write[0]),
    .loop_word      (loop_word),
    .running        (trk_running[0]),
    .dump_valid     (dump_valid[0]),
    .epoch_phase    (epoch_phase[0]),
    .epochs         (ch_epochs[0]),
    .early_i        (ch_early_i[0]),
    .early_q        (ch_early_q[0]),
    .prompt_i       (ch_prompt_i[0]),
    .prompt_q       (ch_prompt_q[0]),
    .late_i         (ch_late_i[0]),
    .late_q         (ch_late_q[0]),
    .carrier_word   (ch_carrier_word[0]),
    .code_word      (ch_code_word[0])
  );

  trk_channel u_trk1 (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n_logic),
    .test_enable    (scan_en),
    .sample_valid   (sample_valid),
    .sample_code    (sample_code),
    .sample_count   (sample_count),
    .trk_enable     (trk_enable[1]),
    .channel_start  (ch_start[1]),
    .code_init      (ch_code[1]),
    .carrier_init   (ch_carrier[1]),
    .code_rate_init (ch_code_rate[1]),
    .start_count    (ch_start_count[1]),
    .carrier_write  (carrier_write[1]),
    .code_write     (code_write[1]),
    .loop_word      (loop_word),
    .running        (trk_running[1]),
    .dump_valid     (dump_valid[1]),
    .epoch_phase    (epoch_phase[1]),
    .epochs         (ch_epochs[1]),
    .early_i        (ch_early_i[1]),
    .early_q        (ch_early_q[1]),
    .prompt_i       (ch_prompt_i[1]),
    .prompt_q       (ch_prompt_q[1]),
    .late_i         (ch_late_i[1]),
    .late_q         (ch_late_q[1]),
    .carrier_word   (ch_carrier_word[1]),
    .code_word      (ch_code_word[1])
  );

  trk_channel u_trk2 (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n_logic),
    .test_enable    (scan_en),
    .sample_valid   (sample_valid),
    .sample_code    (sample_code),
    .sample_count   (sample_count),
    .trk_enable     (trk_enable[2]),
    .channel_start  (ch_start[2]),
    .code_init      (ch_code[2]),
    .carrier_init   (ch_carrier[2]),
    .code_rate_init (ch_code_rate[2]),
    .start_count    (ch_start_count[2]),
    .carrier_write  (carrier_write[2]),
    .code_write     (code_write[2]),
    .loop_word      (loop_word),
    .running        (trk_running[2]),
    .dump_valid     (dump_valid[2]),
    .epoch_phase    (epoch_phase[2]),
    .epochs         (ch_epochs[2]),
    .early_i        (ch_early_i[2]),
    .early_q        (ch_early_q[2]),
    .prompt_i       (ch_prompt_i[2]),
    .prompt_q       (ch_prompt_q[2]),
    .late_i         (ch_late_i[2]),
    .late_q         (ch_late_q[2]),
    .carrier_word   (ch_carrier_word[2]),
    .code_word      (ch_code_word[2])
  );

  trk_channel u_trk3 (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n_logic),
    .test_enable    (scan_en),
    .sample_valid   (sample_valid),
    .sample_code    (sample_code),
    .sample_count   (sample_count),
    .trk_enable     (trk_enable[3]),
    .channel_start  (ch_start[3]),
    .code_init      (ch_code[3]),
    .carrier_init   (ch_carrier[3]),
    .code_rate_init (ch_code_rate[3]),
    .start_count    (ch_start_count[3]),
    .carrier_write  (carrier_write[3]),
    .code_write     (code_write[3]),
    .loop_word      (loop_word),
    .running        (trk_running[3]),
    .dump_valid     (dump_valid[3]),
    .epoch_phase    (epoch_phase[3]),
    .epochs         (ch_epochs[3]),
    .early_i        (ch_early_i[3]),
    .early_q        (ch_early_q[3]),
    .prompt_i       (ch_prompt_i[3]),
    .prompt_q       (ch_prompt_q[3]),
    .late_i         (ch_late_i[3]),
    .late_q         (ch_late_q[3]),
    .carrier_word   (ch_carrier_word[3]),
    .code_word      (ch_code_word[3])
  );

  loop_filter u_loop_filter (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n_logic),
    .dump_valid     (dump_valid),
    .early_i        (ch_early_i),
    .early_q        (ch_early_q),
    .prompt_i       (ch_prompt_i),
    .prompt_q       (ch_prompt_q),
    .late_i         (ch_late_i),
    .late_q         (ch_late_q),
    .loop_enable    (loop_enable),
    .carrier_prop   (carrier_prop),
    .carrier_int    (carrier_int),
    .code_prop      (code_prop),
    .code_int       (code_int),
    .channel_start  (ch_start),
    .carrier_init   (ch_carrier),
    .code_rate_init (ch_code_rate),
    .carrier_write  (carrier_write),
    .code_write     (code_write),
    .loop_word      (loop_word)
  );

  // decoder
  logic        inject_push;
  logic [2:0]  inject_code;
  logic        inject_full;
  logic        symbol_parity;
  logic        symbol_valid;
  logic [2:0]  symbol_code;
  logic        symbol_ready;
  logic        step_valid;
  logic [63:0] decisions;
  logic [5:0]  best_state;
  logic        step_ready;
  logic        branch_offset;
  logic [31:0] flips;
  logic        surv_cs;
  logic        surv_we;
  logic [3:0]  surv_wmask;
  logic [8:0]  surv_addr;
  logic [31:0] surv_wdata;
  logic [31:0] surv_rdata;
  logic        bit_valid;
  logic        bit_value;
  logic [31:0] decoded_bits;

  symbol_select u_symbol_select (
    .clk           (core_clk_root),
    .rst_n         (core_rst_n_logic),
    .dump_valid    (dump_valid),
    .prompt_i      (ch_prompt_i),
    .epoch_phase   (epoch_phase),
    .dec_enable    (dec_enable),
    .dec_inject    (dec_inject),
    .dec_channel   (dec_channel),
    .dec_restart   (dec_restart),
    .inject_push   (inject_push),
    .inject_code   (inject_code),
    .inject_full   (inject_full),
    .symbol_parity (symbol_parity),
    .symbol_valid  (symbol_valid),
    .symbol_code   (symbol_code),
    .symbol_ready  (symbol_ready)
  );

  viterbi_acs u_viterbi_acs (
    .clk           (core_clk_root),
    .rst_n         (core_rst_n_logic),
    .dec_restart   (dec_restart),
    .crc_pass      (crc_pass),
    .flip_symbols  (flip_symbols),
    .symbol_valid  (symbol_valid),
    .symbol_code   (symbol_code),
    .symbol_ready  (symbol_ready),
    .step_valid    (step_valid),
    .decisions     (decisions),
    .best_state    (best_state),
    .step_ready    (step_ready),
    .branch_offset (branch_offset),
    .flips         (flips)
  );

  viterbi_traceback u_viterbi_traceback (
    .clk             (core_clk_root),
    .rst_n           (core_rst_n_logic),
    .test_enable     (scan_en),
    .dec_restart     (dec_restart),
    .traceback_depth (traceback_depth),
    .step_valid      (step_valid),
    .decisions       (decisions),
    .best_state      (best_state),
    .step_ready      (step_ready),
    .surv_cs         (surv_cs),
    .surv_we         (surv_we),
    .surv_wmask      (surv_wmask),
    .surv_addr       (surv_addr),
    .surv_wdata      (surv_wdata),
    .surv_rdata      (surv_rdata),
    .bit_valid       (bit_valid),
    .bit_value       (bit_value),
    .decoded_bits    (decoded_bits)
  );

  // framing, queue and matching
  logic [31:0]  crc_passes;
  logic [10:0]  last_message;
  logic         report_start;
  logic [249:0] report_bits;
  logic         report_inverted;
  logic         report_done;
  logic         match_done;
  logic         match_found;
  logic [31:0]  match_status;
  logic         queue_read_request;
  logic         queue_read_done;
  logic [31:0]  queue_read_data;
  logic         msgq_cs;
  logic         msgq_we;
  logic [3:0]   msgq_wmask;
  logic [8:0]   msgq_addr;
  logic [31:0]  msgq_wdata;
  logic [31:0]  msgq_rdata;
  logic [6:0]   queue_count;
  logic [5:0]   queue_head;
  logic         queue_locked;
  logic         queue_full;
  logic [31:0]  queue_discards;
  logic [31:0]  queue_drops;
  logic         region_cs;
  logic         region_we;
  logic [3:0]   region_wmask;
  logic [7:0]   region_addr;
  logic [31:0]  region_wdata;
  logic [31:0]  region_rdata;

  frame_sync u_frame_sync (
    .clk             (core_clk_root),
    .rst_n           (core_rst_n_logic),
    .test_enable     (scan_en),
    .dec_restart     (dec_restart),
    .bit_valid       (bit_valid),
    .bit_value       (bit_value),
    .report_done     (report_done),
    .crc_pass        (crc_pass),
    .crc_passes      (crc_passes),
    .last_message    (last_message),
    .report_start    (report_start),
    .report_bits     (report_bits),
    .report_inverted (report_inverted)
  );

  msg_queue u_msg_queue (
    .clk                (core_clk_root),
    .rst_n              (core_rst_n_logic),
    .test_enable        (scan_en),
    .report_start       (report_start),
    .report_bits        (report_bits),
    .report_inverted    (report_inverted),
    .match_done         (match_done),
    .match_found        (match_found),
    .report_done        (report_done),
    .queue_pop          (queue_pop),
    .queue_read_request (queue_read_request),
    .queue_read_done    (queue_read_done),
    .queue_read_data    (queue_read_data),
    .msgq_cs            (msgq_cs),
    .msgq_we            (msgq_we),
    .msgq_wmask         (msgq_wmask),
    .msgq_addr          (msgq_addr),
    .msgq_wdata         (msgq_wdata),
    .msgq_rdata         (msgq_rdata),
    .queue_count        (queue_count),
    .queue_head         (queue_head),
    .queue_locked       (queue_locked),
    .queue_full         (queue_full),
    .queue_discards     (queue_discards),
    .queue_drops        (queue_drops),
    .wake_set           (wake_set),
    .queue_loss         (queue_loss)
  );

  region_match u_region_match (
    .clk             (core_clk_root),
    .rst_n           (core_rst_n_logic),
    .test_enable     (scan_en),
    .report_start    (report_start),
    .report_bits     (report_bits),
    .report_inverted (report_inverted),
    .region_cs       (region_cs),
    .region_we       (region_we),
    .region_wmask    (region_wmask),
    .region_addr     (region_addr),
    .region_wdata    (region_wdata),
    .region_rdata    (region_rdata),
    .match_done      (match_done),
    .match_found     (match_found),
    .match_status    (match_status)
  );

  // core registers and memory window
  logic        snap0_sram_cs;
  logic        snap1_sram_cs;
  logic        snap_sram_we;
  logic [3:0]  snap_sram_wmask;
  logic [8:0]  snap_sram_addr;
  logic [31:0] snap_sram_wdata;
  logic [31:0] snap0_sram_rdata;
  logic [31:0] snap1_sram_rdata;
  logic        pmap0_sram_cs;
  logic        pmap1_sram_cs;
  logic        pmap_sram_we;
  logic [3:0]  pmap_sram_wmask;
  logic [8:0]  pmap_sram_addr;
  logic [31:0] pmap_sram_wdata;
  logic [31:0] pmap0_sram_rdata;
  logic [31:0] pmap1_sram_rdata;
  logic        surv_sram_cs;
  logic        surv_sram_we;
  logic [3:0]  surv_sram_wmask;
  logic [8:0]  surv_sram_addr;
  logic [31:0] surv_sram_wdata;
  logic [31:0] surv_sram_rdata;
  logic        msgq_sram_cs;
  logic        msgq_sram_we;
  logic [3:0]  msgq_sram_wmask;
  logic [8:0]  msgq_sram_addr;
  logic [31:0] msgq_sram_wdata;
  logic [31:0] msgq_sram_rdata;
  logic        region_sram_cs;
  logic        region_sram_we;
  logic [3:0]  region_sram_wmask;
  logic [7:0]  region_sram_addr;
  logic [31:0] region_sram_wdata;
  logic [31:0] region_sram_rdata;

  mem_window u_mem_window (
    .clk                (core_clk_root),
    .rst_n              (core_rst_n_logic),
    .test_enable        (scan_en),
    .reset_request_n    (core_reset_request_n),
    .request            (core_request),
    .write              (core_write),
    .address            (core_address),
    .write_data         (core_write_data),
    .write_strobe       (core_write_strobe),
    .acknowledge        (core_acknowledge),
    .read_data          (core_read_data),
    .error              (core_error),
    .fe_enable          (fe_enable),
    .acq_enable         (acq_enable),
    .queue_pop          (queue_pop),
    .dec_restart        (dec_restart),
    .snap_start         (snap_start),
    .acq_start          (acq_start),
    .ch_start           (ch_start),
    .wake_set           (wake_set),
    .queue_loss         (queue_loss),
    .acq_done           (acq_done),
    .snap_done          (snap_done),
    .snap_error         (snap_error),
    .crc_pass           (crc_pass),
    .wake_irq           (wake_irq),
    .acq_busy           (acq_busy),
    .snap_busy          (snap_busy),
    .symbol_parity      (symbol_parity),
    .branch_offset      (branch_offset),
    .queue_full         (queue_full),
    .queue_locked       (queue_locked),
    .trk_running        (trk_running),
    .acq_passes         (acq_passes),
    .acq_pass_cycles    (acq_pass_cycles),
    .peak_power         (peak_power),
    .peak_phase         (peak_phase),
    .peak_bin           (peak_bin),
    .sample_count       (next_sample_count),
    .snap_t0            (snap_t0),
    .crc_passes         (crc_passes),
    .last_message       (last_message),
    .queue_count        (queue_count),
    .queue_head         (queue_head),
    .queue_discards     (queue_discards),
    .queue_drops        (queue_drops),
    .match_status       (match_status),
    .decoded_bits       (decoded_bits),
    .flips              (flips),
    .ch_epochs          (ch_epochs),
    .ch_early_i         (ch_early_i),
    .ch_early_q         (ch_early_q),
    .ch_prompt_i        (ch_prompt_i),
    .ch_prompt_q        (ch_prompt_q),
    .ch_late_i          (ch_late_i),
    .ch_late_q          (ch_late_q),
    .ch_carrier_word    (ch_carrier_word),
    .ch_code_word       (ch_code_word),
    .queue_read_request (queue_read_request),
    .queue_read_done    (queue_read_done),
    .queue_read_data    (queue_read_data),
    .inject_push        (inject_push),
    .inject_code        (inject_code),
    .inject_full        (inject_full),
    .snap_cs            (snap_cs),
    .snap_we            (snap_we),
    .snap_wmask         (snap_wmask),
    .snap_addr          (snap_addr),
    .snap_wdata         (snap_wdata),
    .snap_rdata         (snap_rdata),
    .pmap_cs            (pmap_cs),
    .pmap_we            (pmap_we),
    .pmap_wmask         (pmap_wmask),
    .pmap_addr          (pmap_addr),
    .pmap_wdata         (pmap_wdata),
    .pmap_rdata         (pmap_rdata),
    .surv_cs            (surv_cs),
    .surv_we            (surv_we),
    .surv_wmask         (surv_wmask),
    .surv_addr          (surv_addr),
    .surv_wdata         (surv_wdata),
    .surv_rdata         (surv_rdata),
    .msgq_cs            (msgq_cs),
    .msgq_we            (msgq_we),
    .msgq_wmask         (msgq_wmask),
    .msgq_addr          (msgq_addr),
    .msgq_wdata         (msgq_wdata),
    .msgq_rdata         (msgq_rdata),
    .region_cs          (region_cs),
    .region_we          (region_we),
    .region_wmask       (region_wmask),
    .region_addr        (region_addr),
    .region_wdata       (region_wdata),
    .region_rdata       (region_rdata),
    .snap0_sram_cs      (snap0_sram_cs),
    .snap1_sram_cs      (snap1_sram_cs),
    .snap_sram_we       (snap_sram_we),
    .snap_sram_wmask    (snap_sram_wmask),
    .snap_sram_addr     (snap_sram_addr),
    .snap_sram_wdata    (snap_sram_wdata),
    .snap0_sram_rdata   (snap0_sram_rdata),
    .snap1_sram_rdata   (snap1_sram_rdata),
    .pmap0_sram_cs      (pmap0_sram_cs),
    .pmap1_sram_cs      (pmap1_sram_cs),
    .pmap_sram_we       (pmap_sram_we),
    .pmap_sram_wmask    (pmap_sram_wmask),
    .pmap_sram_addr     (pmap_sram_addr),
    .pmap_sram_wdata    (pmap_sram_wdata),
    .pmap0_sram_rdata   (pmap0_sram_rdata),
    .pmap1_sram_rdata   (pmap1_sram_rdata),
    .surv_sram_cs       (surv_sram_cs),
    .surv_sram_we       (surv_sram_we),
    .surv_sram_wmask    (surv_sram_wmask),
    .surv_sram_addr     (surv_sram_addr),
    .surv_sram_wdata    (surv_sram_wdata),
    .surv_sram_rdata    (surv_sram_rdata),
    .msgq_sram_cs       (msgq_sram_cs),
    .msgq_sram_we       (msgq_sram_we),
    .msgq_sram_wmask    (msgq_sram_wmask),
    .msgq_sram_addr     (msgq_sram_addr),
    .msgq_sram_wdata    (msgq_sram_wdata),
    .msgq_sram_rdata    (msgq_sram_rdata),
    .region_sram_cs     (region_sram_cs),
    .region_sram_we     (region_sram_we),
    .region_sram_wmask  (region_sram_wmask),
    .region_sram_addr   (region_sram_addr),
    .region_sram_wdata  (region_sram_wdata),
    .region_sram_rdata  (region_sram_rdata)
  );

  // memories
  sram_512x32 u_snap0 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .cs          (snap0_sram_cs),
    .we          (snap_sram_we),
    .wmask       (snap_sram_wmask),
    .addr        (snap_sram_addr),
    .wdata       (snap_sram_wdata),
    .rdata       (snap0_sram_rdata)
  );

  sram_512x32 u_snap1 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .cs          (snap1_sram_cs),
    .we          (snap_sram_we),
    .wmask       (snap_sram_wmask),
    .addr        (snap_sram_addr),
    .wdata       (snap_sram_wdata),
    .rdata       (snap1_sram_rdata)
  );

  sram_512x32 u_pmap0 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .cs          (pmap0_sram_cs),
    .we          (pmap_sram_we),
    .wmask       (pmap_sram_wmask),
    .addr        (pmap_sram_addr),
    .wdata       (pmap_sram_wdata),
    .rdata       (pmap0_sram_rdata)
  );

  sram_512x32 u_pmap1 (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .cs          (pmap1_sram_cs),
    .we          (pmap_sram_we),
    .wmask       (pmap_sram_wmask),
    .addr        (pmap_sram_addr),
    .wdata       (pmap_sram_wdata),
    .rdata       (pmap1_sram_rdata)
  );

  sram_512x32 u_surv (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .cs          (surv_sram_cs),
    .we          (surv_sram_we),
    .wmask       (surv_sram_wmask),
    .addr        (surv_sram_addr),
    .wdata       (surv_sram_wdata),
    .rdata       (surv_sram_rdata)
  );

  sram_512x32 u_msgq (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .cs          (msgq_sram_cs),
    .we          (msgq_sram_we),
    .wmask       (msgq_sram_wmask),
    .addr        (msgq_sram_addr),
    .wdata       (msgq_sram_wdata),
    .rdata       (msgq_sram_rdata)
  );

  sram_256x32 u_region (
    .clk         (core_clk_root),
    .test_enable (scan_en),
    .cs          (region_sram_cs),
    .we          (region_sram_we),
    .wmask       (region_sram_wmask),
    .addr        (region_sram_addr),
    .wdata       (region_sram_wdata),
    .rdata       (region_sram_rdata)
  );

endmodule
