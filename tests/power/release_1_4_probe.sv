// load conditions of the release 1.4 registers that the power plan gates, bound into that RTL

// sram wrappers: accesses, and reads whose data the rdata register takes at the next edge
bind sram_512x32 duty_probe #(.N(2), .LABEL("sram")) u_duty (.clk(clk), .cond({cs && !we, cs}));
bind sram_256x32 duty_probe #(.N(2), .LABEL("sram")) u_duty (.clk(clk), .cond({cs && !we, cs}));

// correlator dump registers, counted on the group clocks
bind corr_bank duty_probe #(.N(1), .LABEL("dump")) u_duty0 (.clk(group[0].group_clk), .cond(group[0].group_dump || group[0].group_shift));
bind corr_bank duty_probe #(.N(1), .LABEL("dump")) u_duty1 (.clk(group[1].group_clk), .cond(group[1].group_dump || group[1].group_shift));
bind corr_bank duty_probe #(.N(1), .LABEL("dump")) u_duty2 (.clk(group[2].group_clk), .cond(group[2].group_dump || group[2].group_shift));
bind corr_bank duty_probe #(.N(1), .LABEL("dump")) u_duty3 (.clk(group[3].group_clk), .cond(group[3].group_dump || group[3].group_shift));
bind corr_bank duty_probe #(.N(1), .LABEL("bank")) u_duty_bank (.clk(clk), .cond(bank_enable));

// tracking words on the free clock, and the dumps on the burst clock
bind trk_channel duty_probe #(.N(1), .LABEL("trk_words")) u_duty_words (.clk(clk), .cond(channel_start || carrier_write || code_write));
bind trk_channel duty_probe #(.N(1), .LABEL("trk_dumps")) u_duty_dumps (.clk(gated_clk), .cond(channel_start || epoch_end));

// units with work, as the gates' enables stand in the new RTL
bind viterbi_acs duty_probe #(.N(1), .LABEL("acs")) u_duty (.clk(clk), .cond((state != IDLE) || take_symbol || dec_restart || crc_pass));
bind viterbi_traceback duty_probe #(.N(1), .LABEL("traceback")) u_duty (.clk(clk), .cond((state != IDLE) || step_valid || dec_restart));
bind frame_sync duty_probe #(.N(1), .LABEL("frame")) u_duty (.clk(clk), .cond(shift || dec_restart || push || crc_pass || found));
bind msg_queue duty_probe #(.N(1), .LABEL("queue")) u_duty (.clk(clk), .cond(writing || serve_read || discarded || dropped));
bind region_match duty_probe #(.N(1), .LABEL("region")) u_duty (.clk(clk), .cond(data_pending || stage_valid));
bind power_unit duty_probe #(.N(1), .LABEL("power_datapath")) u_duty (.clk(clk), .cond(busy));
bind power_unit duty_probe #(.N(1), .LABEL("power_map")) u_duty_map (.clk(clk), .cond(dump_start || pair_pipe[7] || pair_pipe[10]));
bind power_unit duty_probe #(.N(1), .LABEL("power_peak")) u_duty_peak (.clk(clk), .cond(search_start
  || (pair_pipe[11] && peak_valid && (pmap_wdata[15:0] > peak_power))
  || (pair_pipe[12] && peak_valid && (pmap_wdata[31:16] > peak_power))));
bind loop_filter duty_probe #(.N(1), .LABEL("loop")) u_duty (.clk(clk), .cond(running_slots || shift_valid || low_valid || (channel_start != 4'd0)));
bind acq_ctrl duty_probe #(.N(1), .LABEL("acq_shadow")) u_duty (.clk(clk), .cond(accept || main_load || (shadow_state == SHADOW_SEEK) || (shadow_state == SHADOW_FILL)));
bind acq_ctrl duty_probe #(.N(4), .LABEL("acq_line")) u_duty_line (.clk(clk), .cond(fill_copy));
bind acq_ctrl duty_probe #(.N(1), .LABEL("acq_count")) u_duty_count (.clk(clk), .cond(accept || pass_decide || (power_dump && power_half)));
bind snapshot_ctrl duty_probe #(.N(1), .LABEL("capture")) u_duty (.clk(clk), .cond((snap_start && fe_enable && !snap_busy) || capture_sample || write_now));
bind mem_window duty_probe #(.N(1), .LABEL("window_read")) u_duty (.clk(clk), .cond(((state == IDLE) && live) || ((state == WINDOW_READ) && window_read_second) || ((state == QUEUE_WAIT) && queue_read_done)));
bind reg_bank duty_probe #(.N(1), .LABEL("reg_bank")) u_duty (.clk(clk), .cond(write_enable));
