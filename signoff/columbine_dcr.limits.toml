# Columbine-DCR requirements: targets at ss_100C_1v60 with OCV, hold at ff as well.
kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"

# each SRAM counted at 2.5 mA while active, at the power corner's 1.8 V
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.5
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 25.64
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 30.547
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# stable 3.0 ns before and after every FE_CLK edge at the pins
[[timing.port]]
name = ["FE_D"]
modes = ["func"]
input_ns = [3.0, 12.274]
against = "pin"
both_edges = true

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 11.5]
output_ns = [0.0, 11.5]

[[timing.port]]
name = ["wake_irq"]
modes = ["func"]
output_ns = [0.0, 5.1]

# scan shift: every timed port, scan and functional, on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_pass_cycles"
max = 4180

# the outline at RTL freeze: 2,977.12 x 1,932 um, 46% utilization of the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 5760000
