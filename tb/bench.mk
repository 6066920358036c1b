BENCH_BUILD := build/bench
BENCH_TOP := columbine_dcr_tb
BENCH_RUNS := acq fe trk dec reset axi queue workload
BENCH_PERIOD_NS := 12.82

# the RTL list is design.json's once it names files
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(wildcard rtl/*.sv)
endif
BENCH_TB := tb/columbine_dcr_tb.sv tb/axi_lite_master.sv tb/fe_source.sv \
	tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv
BENCH_BINARY := $(BENCH_BUILD)/obj/V$(BENCH_TOP)

# kit cells that the wrappers instantiate, read from the installed kit
PDK_ROOT ?= /opt/pdk
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

.PHONY: bench bench-build bench-cases bench-cases-check

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 -DFUNCTIONAL -DUNIT_DELAY= \
		--top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) \
		> $(BENCH_BUILD)/build.log 2>&1 || (tail -40 $(BENCH_BUILD)/build.log; exit 1)

# Each run must end with BENCH PASS (Verilator's own closing lines start with "- ") and print
# no BENCH FAIL; every run is tried before the target fails.
bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s%N); \
		$(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
		code=$$?; \
		seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
		last=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$$run.log; then \
			printf '%-10s pass  %6.1f s\n' $$run $$seconds; \
		else \
			printf '%-10s FAIL  %6.1f s  (%s)\n' $$run $$seconds $(BENCH_BUILD)/$$run.log; \
			grep -m 5 'BENCH FAIL' $(BENCH_BUILD)/$$run.log; \
			status=1; \
		fi; \
	done; \
	exit $$status

bench-cases:
	python3 model/gen_cases.py

# the committed cases must be what the model gives now
bench-cases-check:
	rm -rf $(BENCH_BUILD)/cases
	python3 model/gen_cases.py $(BENCH_BUILD)/cases
	for file in $(BENCH_BUILD)/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
