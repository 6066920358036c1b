# every tool's time-out is scaled for a 2.9 by 1.9 mm die with 60,000 cells
patience = 4
design = "design.json"
# axi_clk is core_clk divided by two, rising edges aligned at the pins, and the SDC times the two together
related_clocks = [["axi_clk", "core_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's views are typical only. The run-time copies, written by flow/sram_views.tcl, carry an
# antenna gate area on every input pin and a 0.06 ns transition limit on the address and mask pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib", typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib", fast = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib", typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib", fast = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# The scan ports serve shift mode only. In functional mode the first and last flop of every chain
# still toggle, so the ports keep the shift budget against core_clk.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_*/u_sram/addr0*", "u_*/u_sram/wmask0*"]
reason = "the kit's 0.04 ns limit on SRAM address and mask pins, and the run-time view's 0.06 ns, are met by no sky130hd cell at ss: at the pin's 6.9 fF the fastest, a buf_12, gives 0.060 ns by the macro's 10-90% measure before any wire; each pin has a buf_12 or buf_8 beside it, the SDC's 1.5 ns design limit holds them here, and the ECO report gives their worst against 0.06 ns"

[[timing.macro_pin]]
name = ["u_*/u_sram/addr1*"]
reason = "tied address pins of the read port, which is deselected (csb1 tied high) and never switches; u_pmap0 stands in the core's south-west corner with its addr1[0] and addr1[1] on the south face, over 400 um of wire from the nearest row where a tie cell can stand"

[[timing.offset]]
name = ["u_fe_capture/*"]
reason = "pin-timed DDR capture: the six FE capture flops are clocked from one buffer after the clock mux, outside tree balancing, and each lane's data delay is matched to that clock at the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_fifo.write_gray", "u_fe_fifo.write_pointer[3]", "u_fe_fifo.read_gray"]
reason = "Gray-coded FIFO pointers between fe_clk and core_clk, each bit into a two-flop synchronizer; synthesis merges the top Gray bit with the binary one"

[[crossing]]
scheme = "qualified"
from = ["u_fe_fifo.storage"]
reason = "FIFO words written in fe_clk are read in core_clk only once the synchronized write pointer shows them filled"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "fe_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each reaching only its own synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_delay.stage[3]"]
modes = ["func"]
reason = "the core reset reaches the FIFO write side through a reset synchronizer in fe_clk, which asserts at once and releases on fe_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sky130_fd_sc_hd__dlxtn) where a chain passes between clock trees or from a rising to a falling edge"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "AXI4-Lite byte-address bits below the 32-bit word, which the slave ignores since every register is a whole word"

# hand-off views, built from the final database by make views ahead of the sign-off run
[[rebuilt]]
committed = "views/columbine_dcr.lef"
built = "build/views/columbine_dcr.lef"

[[rebuilt]]
committed = "views/columbine_dcr_*.lib"
built = "build/views/columbine_dcr_*.lib"
