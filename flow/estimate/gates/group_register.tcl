# a correlator register below its group gate, on a branch of its own from the mux, three levels below
# the gate
input_transition 0.2
stage port_buffer {cell sky130_fd_sc_hd__clkbuf_8 capacitance 0.015}
stage mux {cell sky130_fd_sc_hd__mux2_8 wire {met4 20} side {{cell sky130_fd_sc_hd__clkbuf_16 count 11 wire {met3 25}}}}
stage branch {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 300 met4 500}}
stage gate {cell sky130_fd_sc_hd__sdlclkp_4 wire {met3 20} side {{cell sky130_fd_sc_hd__clkbuf_16 count 3 wire {met3 30}}}}
stage level {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 150 met4 150} side {{cell sky130_fd_sc_hd__clkbuf_16 count 7 wire {met3 80 met4 80}}}}
stage level2 {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 80 met4 80} side {{cell sky130_fd_sc_hd__clkbuf_16 count 5 wire {met3 40 met4 40}}}}
stage leaf {cell sky130_fd_sc_hd__clkbuf_16 sinks {cell sky130_fd_sc_hd__sdfrtp_1 count 20 wire {met1 35 met2 35}}}
