BENCH_BUILD := build/bench
BENCH_TOP := columbine_dcr_tb
BENCH_RUNS := acq fe trk dec reset axi queue workload link select
# runs kept out of CI and the sign-off list for their length
BENCH_LONG_RUNS := bits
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

.PHONY: bench bench-long bench-build bench-cases bench-cases-check

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 -DFUNCTIONAL -DUNIT_DELAY= \
		--top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) \
		> $(BENCH_BUILD)/build.log 2>&1 || (tail -40 $(BENCH_BUILD)/build.log; exit 1)

# every run in turn, each log's last lines shown; signoff judges the runs
bench: $(BENCH_BINARY)
	for run in $(BENCH_RUNS); do \
		$(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
		echo "$$run: $(BENCH_BUILD)/$$run.log"; \
		tail -n 8 $(BENCH_BUILD)/$$run.log; \
	done

# fails unless every run ends in BENCH PASS
bench-long: $(BENCH_BINARY)
	for run in $(BENCH_LONG_RUNS); do \
		$(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
		echo "$$run: $(BENCH_BUILD)/$$run.log"; \
		tail -n 8 $(BENCH_BUILD)/$$run.log; \
		grep -q '^BENCH FAIL' $(BENCH_BUILD)/$$run.log && exit 1; \
		grep -q '^BENCH PASS' $(BENCH_BUILD)/$$run.log || exit 1; \
	done

bench-cases:
	python3 model/gen_cases.py

# the committed cases must be what the model gives now
bench-cases-check:
	rm -rf $(BENCH_BUILD)/cases
	python3 model/gen_cases.py $(BENCH_BUILD)/cases
	for file in $(BENCH_BUILD)/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
