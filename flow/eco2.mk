# The second ECO, release 1.4's ECO scripts on the closure ECO's final database: the core_clk
# distribution back on met3 and met4 where the router lowered it, its branches balanced again, the
# SRAM clock pins over their slew on leaves of their own and the SRAM address and mask pins on
# inverter pairs, then hold in both modes. Release 1.4 ran it on release 1.3's database.
ECO2_VARIANT ?= power_eco2
ECO2_INPUT = $(FLOW_WORK)/results/sky130hd/columbine_dcr/$(ECO_VARIANT)/6_final.odb
ECO2_INPUT_SPEF = $(ECO_WORK)/final
ECO2_RESULTS = $(FLOW_WORK)/results/sky130hd/columbine_dcr/$(ECO2_VARIANT)
ECO2_LOGS = $(FLOW_WORK)/logs/sky130hd/columbine_dcr/$(ECO2_VARIANT)
ECO2_REPORTS = $(FLOW_WORK)/reports/sky130hd/columbine_dcr/$(ECO2_VARIANT)
ECO2_WORK = $(FLOW_WORK)/objects/sky130hd/columbine_dcr/$(ECO2_VARIANT)/eco
ECO2_STAMPS = $(FLOW_WORK)/stamps/$(ECO2_VARIANT)
# ECO2_SKEW=1 adds the fourth clock attempt's rework (flow/eco_skew.tcl) after the reroute
ECO2_SKEW ?= 0
ECO2_INPUTS = flow/eco2.mk $(sort $(wildcard flow/eco2_*.tcl)) scripts/clock_distribution.tcl $(ECO_INPUTS)

# the closure ECO's calls, on this variant's folders
ECO2_ORFS = $(subst FLOW_VARIANT=$(ECO_VARIANT),FLOW_VARIANT=$(ECO2_VARIANT),$(ECO_ORFS))

define eco2_run
$(ECO2_ORFS) NUM_CORES=$(3) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null || { tail -30 $(ECO2_LOGS)/$(2).log; exit 1; }
endef

.PHONY: eco2 frozen-fails

$(ECO2_STAMPS)/eco2.digest: FORCE $(ECO_STAMPS)/eco.done
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_INPUTS) $(ECO2_INPUT); echo "skew $(ECO2_SKEW)"; } | sha256sum > $@.new
	@if [ -f $(ECO2_RESULTS)/6_final.gds ] && cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each session reads the wires of the one before as extracted. The layers and met2 sessions change
# only wires, so both time with the input's extraction. The shift session and the last route are the
# closure ECO's own scripts; between them the delay cells on the scan input paths are sized again in
# shift mode (flow/eco2_scan_in.tcl), so that shift hold keeps no more of the func budget than it needs.
$(ECO2_STAMPS)/eco2.done: $(ECO2_STAMPS)/eco2.digest
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_WORK)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_WORK)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/scan_chains.tsv $(ECO2_RESULTS)/
	ECO_ODB=$(ECO2_INPUT) ECO_SPEF_DIR=$(ECO2_INPUT_SPEF) ECO_SDC=constraints/func.sdc ECO_OUTPUT=$(ECO2_WORK)/layers.odb \
	  $(call eco2_run,flow/eco2_layers.tcl,6_0_eco2_layers,$(FLOW_ROUTE_CORES))
	ECO_ODB=$(ECO2_WORK)/layers.odb ECO_SPEF_DIR=$(ECO2_INPUT_SPEF) ECO_SDC=constraints/func.sdc ECO2_MOVED=$(ECO2_WORK)/layers.odb.moved \
	  ECO_OUTPUT=$(ECO2_WORK)/met2.odb $(call eco2_run,flow/eco2_met2.tcl,6_0_eco2_met2,$(FLOW_ROUTE_CORES))
	$(call eco_extract,$(ECO2_WORK)/met2.odb,$(ECO2_WORK)/met2)
ifeq ($(ECO2_SKEW),1)
	ECO_ODB=$(ECO2_WORK)/met2.odb ECO_SPEF_DIR=$(ECO2_WORK)/met2 ECO_SDC=constraints/func.sdc ECO_OUTPUT=$(ECO2_WORK)/skew.odb \
	  $(call eco2_run,flow/eco_skew.tcl,6_0_eco2_skew,$(ECO_THREADS))
	$(call eco_extract,$(ECO2_WORK)/skew.odb,$(ECO2_WORK)/skew)
else
	ln -s met2.odb $(ECO2_WORK)/skew.odb
	ln -s met2 $(ECO2_WORK)/skew
endif
	ECO2_SKEW=$(ECO2_SKEW) ECO2_MOVED=$(ECO2_WORK)/met2.odb.moved ECO_ODB=$(ECO2_WORK)/skew.odb ECO_SPEF_DIR=$(ECO2_WORK)/skew ECO_SDC=constraints/func.sdc \
	  ECO_OUTPUT=$(ECO2_WORK)/func.odb $(call eco2_run,flow/eco2_func.tcl,6_0_eco2_func,$(ECO_THREADS))
	$(call eco_extract,$(ECO2_WORK)/func.odb,$(ECO2_WORK)/func)
	ECO_ODB=$(ECO2_WORK)/func.odb ECO_SPEF_DIR=$(ECO2_WORK)/func ECO_SDC=constraints/shift.sdc ECO_OUTPUT=$(ECO2_WORK)/shift.odb \
	  $(call eco2_run,flow/eco_shift.tcl,6_0_eco2_shift,$(ECO_THREADS))
	$(call eco_extract,$(ECO2_WORK)/shift.odb,$(ECO2_WORK)/shift)
	ECO_ODB=$(ECO2_WORK)/shift.odb ECO_SPEF_DIR=$(ECO2_WORK)/shift ECO_SDC=constraints/shift.sdc ECO_OUTPUT=$(ECO2_WORK)/scan_in.odb \
	  $(call eco2_run,flow/eco2_scan_in.tcl,6_0_eco2_scan_in,$(ECO_THREADS))
	$(call eco_extract,$(ECO2_WORK)/scan_in.odb,$(ECO2_WORK)/scan_in)
	ECO_ODB=$(ECO2_WORK)/scan_in.odb ECO_SPEF_DIR=$(ECO2_WORK)/scan_in ECO_SDC=constraints/func.sdc \
	  $(call eco2_run,flow/eco_route.tcl,6_0_eco2_route,$(FLOW_ROUTE_CORES))
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO2_LOGS)/6_eco2_final.log || { tail -30 $(ECO2_LOGS)/6_eco2_final.log; exit 1; }
	$(call eco_extract,$(ECO2_RESULTS)/6_final.odb,$(ECO2_WORK)/final)
	for mode in func shift; do \
	  ECO_ODB=$(ECO2_RESULTS)/6_final.odb ECO_SPEF_DIR=$(ECO2_WORK)/final ECO_SDC=constraints/$$mode.sdc \
	    $(call eco2_run,flow/eco_report.tcl,6_eco2_report_$$mode,$(ECO_THREADS)); \
	done
	grep -h '^eco: \(input\|repaired\|final\|distribution\|core_clk\|sram\|[0-9]* clkbuf\|[0-9]* delay cells\|.* from scan_in\)' $(ECO2_LOGS)/6_0_eco2_*.log $(ECO2_LOGS)/6_eco2_report_*.log | tee $(ECO2_REPORTS)/6_eco2_summary.txt
	cp $< $@

eco2: $(ECO2_STAMPS)/eco2.done

# the frozen check on a copy of the ECO's database with one cell moved by 10 um must fail; release
# 1.4's configuration holds the only [frozen] table, so this runs on release 1.4's own commit
FROZEN_PROBE = frozen_probe
frozen-fails: $(ECO2_STAMPS)/eco2.done
	rm -rf $(FLOW_WORK)/results/sky130hd/columbine_dcr/$(FROZEN_PROBE)
	mkdir -p $(FLOW_WORK)/results/sky130hd/columbine_dcr/$(FROZEN_PROBE)
	GOOD_ODB=$(ECO2_RESULTS)/6_final.odb BAD_ODB=$(FLOW_WORK)/results/sky130hd/columbine_dcr/$(FROZEN_PROBE)/6_final.odb \
	  openroad -no_splash -exit tests/cases/frozen_bad/move_cell.tcl > build/frozen_probe.log 2>&1 || { tail -20 build/frozen_probe.log; exit 1; }
	signoff run $(SIGNOFF_ECO_CONFIG) --only frozen --out build/signoff/frozen_probe -D variant=$(FROZEN_PROBE) > build/frozen_probe_signoff.log 2>&1; \
	  status=$$?; grep -i 'frozen\|SIGNOFF' build/frozen_probe_signoff.log | tail -8; \
	  if [ $$status -eq 0 ]; then echo "frozen did not fail on a moved cell"; exit 1; fi; \
	  echo "frozen failed on a moved cell as it must"
