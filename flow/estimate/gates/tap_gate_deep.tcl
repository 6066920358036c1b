# the same gate with a tree of two levels below it, hung on the tap's net: one stage more than the
# tap's registers
input_transition 0.2
stage port_buffer {cell sky130_fd_sc_hd__clkbuf_8 capacitance 0.015}
stage mux {cell sky130_fd_sc_hd__mux2_8 wire {met4 20} side {{cell sky130_fd_sc_hd__clkbuf_16 count 11 wire {met3 25}}}}
stage feed {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 20} side {{cell sky130_fd_sc_hd__clkbuf_16 count 5 wire {met3 15}}}}
stage branch {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 900 met4 1100}}
stage tap {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 60} side {{cell sky130_fd_sc_hd__clkbuf_16 count 2 wire {met3 60 met4 60}}}}
stage gate {cell sky130_fd_sc_hd__sdlclkp_4 wire {met3 40}}
stage top {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 30} side {{cell sky130_fd_sc_hd__clkbuf_16 count 1 wire {met3 30}}}}
stage leaf {cell sky130_fd_sc_hd__clkbuf_16 sinks {cell sky130_fd_sc_hd__sdfrtp_1 count 17 wire {met1 30 met2 30}}}
