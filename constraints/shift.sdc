source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# test_mode at 1 puts scan_clk on all three clock roots and hands every reset to its port.
set_case_analysis 1 [get_ports test_mode]
# scan_en at 1 selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset inactive while the chains shift, so that no scan flop is cleared.
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n fe_rst_n}]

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

# ports
# Every port that reaches a register is timed on scan_clk, the functional ones too, because the scan
# flops keep their D checks while scan_en is 1. The functional clock inputs reach nothing past their
# clock muxes in this mode.
set scan_outside [at_mean_arrival scan_clk]
set clock_ports [get_ports {core_clk axi_clk FE_CLK scan_clk}]
set mode_ports [get_ports {test_mode scan_en core_rst_n axi_rst_n fe_rst_n}]
set timed_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact [concat $clock_ports $mode_ports] $port] < 0} {
    lappend timed_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 10.0 $timed_inputs
set_input_delay {*}$scan_outside -min 0.0 $timed_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# front-end fifo
# While scan_en is 1 every scan flop stores SCD, so no value on a D pin is ever taken in this mode. The
# fifo's data paths from the front-end tree into the core tree, whose insertions differ by about 2 ns,
# therefore carry no hold check here. The shift paths between the trees pass lockup latches.
set fifo_write_side [get_cells {u_fe_fifo/storage* u_fe_fifo/write_gray* u_fe_fifo/write_pointer*}]
set fifo_read_inputs [get_pins {u_fe_fifo/u_write_gray_sync/stage1*/D u_fe_fifo/read_sample*/D}]
set_false_path -hold -from $fifo_write_side -to $fifo_read_inputs
