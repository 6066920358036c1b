# workload duties of the clock-gate enables, measured on the bench's workload run with probes bound
# into the RTL
POWER_BUILD := build/power
# release 1.4, the base of the power estimate
POWER_BASE_COMMIT := 10da743
POWER_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	-DFUNCTIONAL -DUNIT_DELAY= --top-module $(BENCH_TOP)

.PHONY: power-duty-base power-duty power-estimate

# the release 1.4 RTL with the load conditions that the plan gates
power-duty-base:
	rm -rf $(POWER_BUILD)/base
	mkdir -p $(POWER_BUILD)/base/src
	git archive $(POWER_BASE_COMMIT) rtl design.json | tar -x -C $(POWER_BUILD)/base/src
	$(POWER_VERILATOR) --Mdir $(POWER_BUILD)/base/obj \
		$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(POWER_BUILD)/base/src) \
		$(BENCH_TB) $(BENCH_CELLS) tests/power/duty_probe.sv tests/power/release_1_4_probe.sv \
		> $(POWER_BUILD)/base/build.log 2>&1 || (tail -40 $(POWER_BUILD)/base/build.log; exit 1)
	$(POWER_BUILD)/base/obj/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(POWER_BUILD)/base/workload.log 2>&1
	grep -q '^BENCH PASS' $(POWER_BUILD)/base/workload.log
	grep '^DUTY' $(POWER_BUILD)/base/workload.log > $(POWER_BUILD)/duty_base.txt

# the present RTL, every clock gate's open edges
power-duty:
	rm -rf $(POWER_BUILD)/gates
	mkdir -p $(POWER_BUILD)/gates
	$(POWER_VERILATOR) --Mdir $(POWER_BUILD)/gates/obj $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) \
		tests/power/duty_probe.sv tests/power/gate_probe.sv \
		> $(POWER_BUILD)/gates/build.log 2>&1 || (tail -40 $(POWER_BUILD)/gates/build.log; exit 1)
	$(POWER_BUILD)/gates/obj/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(POWER_BUILD)/gates/workload.log 2>&1
	grep -q '^BENCH PASS' $(POWER_BUILD)/gates/workload.log
	grep '^DUTY' $(POWER_BUILD)/gates/workload.log > $(POWER_BUILD)/duty_gates.txt

# the costed estimate of each lever from the base duties and the Liberty
power-estimate: power-duty-base
	python3 scripts/power_estimate.py $(POWER_BUILD)/duty_base.txt
