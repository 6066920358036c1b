# a tracking channel's burst gate on a branch of its own from the mux, three levels below it
input_transition 0.2
stage port_buffer {cell sky130_fd_sc_hd__clkbuf_8 capacitance 0.015}
stage mux {cell sky130_fd_sc_hd__mux2_8 wire {met4 20} side {{cell sky130_fd_sc_hd__clkbuf_16 count 11 wire {met3 25}}}}
stage branch {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 800 met4 900}}
stage gate {cell sky130_fd_sc_hd__sdlclkp_4 wire {met3 20} side {{cell sky130_fd_sc_hd__clkbuf_16 count 2 wire {met3 30}}}}
stage level {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 100 met4 100} side {{cell sky130_fd_sc_hd__clkbuf_16 count 3 wire {met3 80 met4 80}}}}
stage level2 {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 120 met4 120} side {{cell sky130_fd_sc_hd__clkbuf_16 count 4 wire {met3 60 met4 60}}}}
stage leaf {cell sky130_fd_sc_hd__clkbuf_16 sinks {cell sky130_fd_sc_hd__sdfrtp_1 count 20 wire {met1 35 met2 35}}}
