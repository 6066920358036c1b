export DESIGN_NAME = columbine_dcr
export DESIGN_NICKNAME = columbine_dcr
export PLATFORM = sky130hd

# sources
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/flow.sdc
export FLOW_SDC = constraints/flow.sdc

# sram views
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS ?= build/flow/views
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# reports
# The clock muxes' select sits ahead of every clock's reference pin, where report_checks -from does not
# end, so the flow's own stage reports are left out and flow/report_timing.tcl times the result.
export SKIP_REPORT_METRICS = 1

# synthesis
export SYNTH_HIERARCHICAL = 1
# ABC's area mapping gave 14% fewer placed cells than -noabc at the same slack, nearer the planned count.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
# ABC maps with the typical Liberty, about 1.95 times faster than ss, so it aims at the period over that.
export ABC_CLOCK_PERIOD_IN_PS = 6600

# floorplan
# The core less the keep-out is sized for 46% utilization. Core edges sit on the row grid, chosen so
# that the SRAM top edges fall 0.8 um above a 6.9 um global-routing cell boundary.
export DIE_AREA = 0 0 2977.12 1932
export CORE_AREA = 19.78 19.04 2957.34 1912.16
export KEEPOUT_SIZE = 300
export MACRO_SPACING = 60
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export PDN_TCL = flow/pdn.tcl
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# placement
export PLACE_DENSITY = 0.50
# Routability-driven placement is off. On this sparse core it only inflated cells at the SRAM channel
# mouths, which the channel blockages keep clear.
export GPL_ROUTABILITY_DRIVEN = 0
# buffer_ports would take the smallest buffer, a delay cell
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = flow/place.tcl
export PRE_RESIZE_TCL = flow/resize.tcl
export PRE_DETAIL_PLACE_TCL = flow/legalize.tcl
# Repair keeps half of each slew limit and a fifth of each capacitance limit in hand. In the first
# routed run the antenna diodes, added after repair, and the extracted wires put 299 pins over the
# slew limit and 31 over the capacitance limit at ss.
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
# The flow's own antenna repair has no ratio margin, so flow/antennas.tcl repairs in its place.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/antennas.tcl
export PRE_DETAIL_ROUTE_TCL = flow/detail_route.tcl
