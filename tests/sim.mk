SIM_PDK_ROOT := $(or $(PDK_ROOT),/opt/pdk)
SIM_CELLS := $(SIM_PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAMS := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv

.PHONY: xcheck scan-sim

# four-state reset check
# XCHECK_ARGS=+skip_reset=core leaves one reset high, which must fail. RTL assertions see X until the
# reset reaches their registers, so only an assertion that fails after the release counts.
XCHECK_BUILD := build/xcheck
XCHECK_ARGS ?=

xcheck:
	mkdir -p $(XCHECK_BUILD)
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o $(XCHECK_BUILD)/xcheck_tb.vvp \
		tests/xcheck/xcheck_tb.sv $(sort $(wildcard rtl/*.sv)) $(SIM_SRAMS) \
		$(SIM_CELLS)/primitives.v $(SIM_CELLS)/sky130_fd_sc_hd.v > $(XCHECK_BUILD)/build.log 2>&1 \
		|| (cat $(XCHECK_BUILD)/build.log; exit 1)
	timeout 120 vvp -n $(XCHECK_BUILD)/xcheck_tb.vvp $(XCHECK_ARGS) > $(XCHECK_BUILD)/sim.log 2>&1; \
		status=$$?; cat $(XCHECK_BUILD)/sim.log; \
		[ $$status -eq 0 ] && [ "$$(grep -v 'finish called' $(XCHECK_BUILD)/sim.log | tail -1)" = "XCHECK PASS" ] \
		&& awk '/^reset released/ { released = 1 } released && /^ERROR:/ { exit 1 }' $(XCHECK_BUILD)/sim.log

# scan shift through every chain of the stitched netlist
NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv

scan-sim:
	PDK_ROOT=$(SIM_PDK_ROOT) tclsh tests/scan/scan_sim.tcl $(NETLIST) $(CHAINS) build/scan_sim/run
