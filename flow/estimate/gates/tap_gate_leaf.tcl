# the same gate on a leaf net, among registers, driving its 34 registers itself
input_transition 0.2
stage port_buffer {cell sky130_fd_sc_hd__clkbuf_8 capacitance 0.015}
stage mux {cell sky130_fd_sc_hd__mux2_8 wire {met4 20} side {{cell sky130_fd_sc_hd__clkbuf_16 count 11 wire {met3 25}}}}
stage feed {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 20} side {{cell sky130_fd_sc_hd__clkbuf_16 count 5 wire {met3 15}}}}
stage branch {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 900 met4 1100}}
stage tap {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 60} side {{cell sky130_fd_sc_hd__clkbuf_16 count 2 wire {met3 60 met4 60}}}}
stage level {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 150 met4 150} side {{cell sky130_fd_sc_hd__clkbuf_16 count 7 wire {met3 60 met4 60}}}}
stage leaf {cell sky130_fd_sc_hd__clkbuf_16 wire {met1 20 met2 20} side {{cell sky130_fd_sc_hd__sdfrtp_1 count 19 wire {met1 15 met2 15}}}}
stage gate {cell sky130_fd_sc_hd__sdlclkp_4 sinks {cell sky130_fd_sc_hd__sdfrtp_1 count 34 wire {met1 50 met2 50}}}
