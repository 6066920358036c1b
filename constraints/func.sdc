source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 12.820 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axi_clk
# axi_clk comes from the chip's divide-by-two with rising edges aligned to core_clk at the pins, so it
# is a clock of exactly twice the period on its own port and is timed both ways with core_clk.
create_clock -name axi_clk -period 25.640 [get_ports axi_clk]
set_clock_uncertainty -setup 0.8 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.8 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.8 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# fe_clk
create_clock -name fe_clk -period 30.547 [get_ports FE_CLK]
set_clock_uncertainty -setup 0.6 [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fe_clk]

# functional mode
# test_mode at 0 selects the functional clocks at the three clock muxes and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 selects the functional data input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# transition limit
# The design keeps the cells' own transition limit, 1.5 ns at every corner. The SRAM views limit the
# address and mask pins to 0.06 ns (the kit's 0.04 ns is the edge of their tables). At the 6.9 fF of
# such a pin the fastest cell of the kit, a buf_12, gives 0.045 ns by its own 20-80% measure and so
# 0.060 ns by the macro's 10-90%, which any wire puts over. Those pins, and the tied address pins of
# the deselected read port, are listed as macro pins for sign-off, which holds them to this limit in
# place of their views'. The ECO reports their own worst transition against 0.06 ns.
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_masters [get_lib_cells */sky130_sram_*]
# The SRAMs have a typical view only, so their own delays take twice the margin.
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# front-end interface
# FE_D is double data rate and centre-aligned, stable 3.0 ns either side of every FE_CLK edge at the pins.
# The maximum is half the period less 3.0 ns, rounded up, and both edges launch data.
set fe_data [get_ports FE_D*]
set_input_delay -clock fe_clk -max 12.274 $fe_data
set_input_delay -clock fe_clk -min 3.0 $fe_data
set_input_delay -clock fe_clk -clock_fall -add_delay -max 12.274 $fe_data
set_input_delay -clock fe_clk -clock_fall -add_delay -min 3.0 $fe_data

# axi4-lite interface
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 11.5 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 11.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# interrupt
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 5.1 [get_ports wake_irq]
set_output_delay {*}$core_outside -min 0.0 [get_ports wake_irq]

# scan ports
# The scan ports serve shift mode only. Here they keep the shift budget against core_clk, the clock of
# the first and last flop of every chain, so that no port is left untimed.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 10.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 10.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# resets
set reset_ports [get_ports {core_rst_n axi_rst_n fe_rst_n}]
# The reset inputs are asynchronous and each reaches only the first stage of its own synchronizer. The
# bound keeps the buffered route from the south edge, about 3 mm to the front-end pocket, within one
# core_clk cycle, and hold is left to the synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# fe_clk crossings
# fe_clk is asynchronous to core_clk. The front-end FIFO's Gray pointers and the reset synchronizers
# are the only paths between them, each into a two-flop synchronizer, so a bound of one core_clk
# period keeps the pointer bits skewed by less than one cycle, and hold has no meaning.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

