# a correlator's dump gate in its group's tree, on a net two stages above the leaves, with one leaf
# buffer of its own
input_transition 0.2
stage port_buffer {cell sky130_fd_sc_hd__clkbuf_8 capacitance 0.015}
stage mux {cell sky130_fd_sc_hd__mux2_8 wire {met4 20} side {{cell sky130_fd_sc_hd__clkbuf_16 count 11 wire {met3 25}}}}
stage branch {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 300 met4 500}}
stage gate {cell sky130_fd_sc_hd__sdlclkp_4 wire {met3 20} side {{cell sky130_fd_sc_hd__clkbuf_16 count 3 wire {met3 30}}}}
stage level {cell sky130_fd_sc_hd__clkbuf_16 wire {met3 150 met4 150} side {{cell sky130_fd_sc_hd__clkbuf_16 count 7 wire {met3 80 met4 80}}}}
stage dump_gate {cell sky130_fd_sc_hd__sdlclkp_4 wire {met3 30}}
stage leaf {cell sky130_fd_sc_hd__clkbuf_16 sinks {cell sky130_fd_sc_hd__sdfrtp_1 count 34 wire {met1 50 met2 50}}}
