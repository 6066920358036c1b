ECO_VARIANT ?= power_eco
ECO_INPUT ?= $(FLOW_RESULTS)/6_final.odb
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/columbine_dcr/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/sky130hd/columbine_dcr/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/sky130hd/columbine_dcr/$(ECO_VARIANT)
ECO_WORK = $(FLOW_WORK)/objects/sky130hd/columbine_dcr/$(ECO_VARIANT)/eco
ECO_STAMPS = $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_THREADS ?= 4
# The core_clk rework (flow/eco_skew.tcl, then flow/eco_balance.tcl) runs first when ECO_SKEW is 1,
# each of its sessions routed and extracted before the next. On route-4 it took core_clk from 3.987
# to 3.855 ns of insertion and from 0.802 to 0.782 ns of skew at ss once balanced, still over the
# specification's 3.5 and 0.6 ns, with axi_clk's mean 0.131 ns early (eco-17, runs/clock_trunk.rst),
# so the hand-off layout is built without it.
ECO_SKEW ?= 0
ECO_INPUTS = $(FLOW_CONFIG) flow/eco.mk flow/eco.tcl $(sort $(wildcard flow/eco_*.tcl)) flow/antenna_repair.tcl flow/legalize.tcl flow/plan.tcl \
  constraints/func.sdc constraints/shift.sdc
# The flow's own result waits for the flow; a database named on the command line is taken as it is.
ECO_AFTER = $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(ECO_INPUT)),$(FLOW_STAMPS)/gds.done)

# corners as sign-off times them
ECO_LIBS_SLOW = $(FLOW_TIMING_SLOW)
ECO_LIBS_TYPICAL = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(foreach macro,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_VIEWS)/$(macro).lib)
ECO_LIBS_FAST = $(FLOW_TIMING_FAST)
ECO_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

ECO_ORFS = ECO_LIBS_SLOW="$(ECO_LIBS_SLOW)" ECO_LIBS_TYPICAL="$(ECO_LIBS_TYPICAL)" ECO_LIBS_FAST="$(ECO_LIBS_FAST)" \
  ECO_THREADS=$(ECO_THREADS) ECO_ROUTE_THREADS=$(FLOW_ROUTE_CORES) \
  env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  SRAM_VIEWS=$(FLOW_SRAM_VIEWS) VERILOG_FILES="$(FLOW_RTL)"

.PHONY: eco

# $(1) script, $(2) log, $(3) threads; the session's own variables go ahead of the call
define eco_run
$(ECO_ORFS) NUM_CORES=$(3) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null || { tail -30 $(ECO_LOGS)/$(2).log; exit 1; }
endef

# $(1) database, $(2) folder for slow.spef, typical.spef and fast.spef, extracted in parallel
define eco_extract
	@mkdir -p $(2)
	pids=; for corner in slow:max typical:nom fast:min; do \
	  ECO_ODB=$(1) ECO_SPEF=$(2)/$${corner%:*}.spef ECO_RULES=$(ECO_RCX_RULES).$${corner#*:}.calibre ECO_TECH_LEF=$(ECO_TECH_LEF) \
	    openroad -no_splash -threads 1 -exit flow/eco_extract.tcl > $(2)/$${corner%:*}.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { tail -5 $(2)/*.log; exit 1; }; done
endef

# The ECO's netlist of record is the synthesis of the current RTL. A routed database named on the
# command line may come from an earlier synthesis; sign-off's equiv and rtl checks then prove the final
# netlist equal to this one and to the RTL.
$(ECO_STAMPS)/eco.digest: FORCE $(ECO_AFTER) $(FLOW_STAMPS)/synth.netlist
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS) $(ECO_INPUT) $(FLOW_RESULTS)/1_2_yosys.v; echo "skew $(ECO_SKEW)"; echo "$(ECO_LIBS_SLOW) $(ECO_LIBS_TYPICAL) $(ECO_LIBS_FAST)"; } | sha256sum > $@.new
	@if [ -f $(ECO_RESULTS)/6_final.gds ] && cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO on the routed database, then the flow's own final steps on the new variant
# Each session holds one mode's constraints and reads the wires of the database before it as
# extracted: repairs in func, routed at once, then hold in shift, then setup in func and the routing
# of what the last two changed. The final database is extracted again and timed in both modes.
$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.digest
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(dir $(ECO_INPUT))scan_chains.tsv $(ECO_RESULTS)/
	$(call eco_extract,$(ECO_INPUT),$(ECO_WORK)/input)
ifeq ($(ECO_SKEW),1)
	ECO_ODB=$(ECO_INPUT) ECO_SPEF_DIR=$(ECO_WORK)/input ECO_SDC=constraints/func.sdc ECO_OUTPUT=$(ECO_WORK)/skew.odb \
	  $(call eco_run,flow/eco_skew.tcl,6_0_eco_skew,$(ECO_THREADS))
	$(call eco_extract,$(ECO_WORK)/skew.odb,$(ECO_WORK)/skew)
	ECO_ODB=$(ECO_WORK)/skew.odb ECO_SPEF_DIR=$(ECO_WORK)/skew ECO_SDC=constraints/func.sdc ECO_OUTPUT=$(ECO_WORK)/balance.odb \
	  $(call eco_run,flow/eco_balance.tcl,6_0_eco_balance,$(ECO_THREADS))
	$(call eco_extract,$(ECO_WORK)/balance.odb,$(ECO_WORK)/balance)
else
	ln -s $(abspath $(ECO_INPUT)) $(ECO_WORK)/balance.odb
	ln -s input $(ECO_WORK)/balance
endif
	ECO_ODB=$(ECO_WORK)/balance.odb ECO_SPEF_DIR=$(ECO_WORK)/balance ECO_SDC=constraints/func.sdc ECO_OUTPUT=$(ECO_WORK)/func.odb \
	  $(call eco_run,flow/eco.tcl,6_0_eco_func,$(ECO_THREADS))
	$(call eco_extract,$(ECO_WORK)/func.odb,$(ECO_WORK)/func)
	ECO_ODB=$(ECO_WORK)/func.odb ECO_SPEF_DIR=$(ECO_WORK)/func ECO_SDC=constraints/shift.sdc ECO_OUTPUT=$(ECO_WORK)/shift.odb \
	  $(call eco_run,flow/eco_shift.tcl,6_0_eco_shift,$(ECO_THREADS))
	$(call eco_extract,$(ECO_WORK)/shift.odb,$(ECO_WORK)/shift)
	ECO_ODB=$(ECO_WORK)/shift.odb ECO_SPEF_DIR=$(ECO_WORK)/shift ECO_SDC=constraints/func.sdc \
	  $(call eco_run,flow/eco_route.tcl,6_0_eco_route,$(FLOW_ROUTE_CORES))
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO_LOGS)/6_eco_final.log || { tail -30 $(ECO_LOGS)/6_eco_final.log; exit 1; }
	$(call eco_extract,$(ECO_RESULTS)/6_final.odb,$(ECO_WORK)/final)
	for mode in func shift; do \
	  ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_SPEF_DIR=$(ECO_WORK)/final ECO_SDC=constraints/$$mode.sdc \
	    $(call eco_run,flow/eco_report.tcl,6_eco_report_$$mode,$(ECO_THREADS)); \
	done
	grep -h '^eco: \(input\|repaired\|final\)' $(ECO_LOGS)/6_0_eco_*.log $(ECO_LOGS)/6_eco_report_*.log | tee $(ECO_REPORTS)/6_eco_summary.txt
	cp $< $@

eco: $(ECO_STAMPS)/eco.done
