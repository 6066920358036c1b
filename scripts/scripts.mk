SCRIPTS_WORK := build/scripts
SCRIPTS_THREADS ?= 4
SCRIPTS_RESULTS = build/flow/results/sky130hd/columbine_dcr/$(or $(FLOW_VARIANT),power)
SCRIPTS_VIEWS = build/flow/views
SCRIPTS_FLOW_HOME = $(or $(FLOW_HOME),/opt/orfs/flow)
CORNER ?= ss
SPEF ?=
TOLERANCE ?= 1

.PHONY: lane-skew clock-tree clock-tree-stage clock-layers sram-pins clock-estimate clock-estimate-fails utilization lane-skew-fails clock-tree-fails clock-tree-annotation-fails utilization-fails

# Each check prints its table from its first line of output, and passes only on its own PASS line.
# $(1) check, $(2) environment, $(3) log
define scripts_run
	@mkdir -p $(SCRIPTS_WORK)
	@$(2) SRAM_VIEWS=$(SCRIPTS_VIEWS) FLOW_HOME=$(SCRIPTS_FLOW_HOME) \
	  openroad -no_splash -threads $(SCRIPTS_THREADS) -exit scripts/$(subst -,_,$(1)).tcl > $(3) 2>&1; \
	  status=$$?; \
	  if grep -q '^$(subst -, ,$(1)): ' $(3); then sed -n '/^$(subst -, ,$(1)): /,$$p' $(3); else tail -20 $(3); fi; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	  tail -1 $(3) | grep -q '^$(subst -, ,$(1)): PASS' || { echo "$(subst -, ,$(1)): FAIL, the check did not finish"; exit 1; }
endef

# the same check on a spoiled database must fail
# $(1) check, $(2) case script, $(3) good database, $(4) environment
define scripts_fails
	@mkdir -p $(SCRIPTS_WORK)
	GOOD_ODB=$(3) BAD_ODB=$(SCRIPTS_WORK)/$(1)_bad.odb \
	  openroad -no_splash -exit $(2) > $(SCRIPTS_WORK)/$(1)_break.log 2>&1 || { tail -20 $(SCRIPTS_WORK)/$(1)_break.log; exit 1; }
	@$(4) ODB=$(SCRIPTS_WORK)/$(1)_bad.odb SRAM_VIEWS=$(SCRIPTS_VIEWS) FLOW_HOME=$(SCRIPTS_FLOW_HOME) \
	  openroad -no_splash -threads $(SCRIPTS_THREADS) -exit scripts/$(subst -,_,$(1)).tcl > $(SCRIPTS_WORK)/$(1)_bad.log 2>&1; \
	  status=$$?; grep '^$(subst -, ,$(1)): FAIL' $(SCRIPTS_WORK)/$(1)_bad.log || tail -20 $(SCRIPTS_WORK)/$(1)_bad.log; \
	  if [ $$status -eq 0 ] || ! tail -1 $(SCRIPTS_WORK)/$(1)_bad.log | grep -q '^$(subst -, ,$(1)): FAIL'; then \
	    echo "$(1) did not fail on $(2)"; exit 1; fi; \
	  echo "$(1) failed on $(2) as it must"
endef

# front-end lane skew
lane-skew: ODB ?= $(SCRIPTS_RESULTS)/4_cts.odb
lane-skew:
	$(call scripts_run,lane-skew,ODB=$(ODB) CORNER=$(CORNER) SPEF=$(SPEF),$(SCRIPTS_WORK)/lane_skew_$(CORNER).log)

lane-skew-fails: ODB ?= $(SCRIPTS_RESULTS)/4_cts.odb
lane-skew-fails:
	$(call scripts_fails,lane-skew,tests/cases/lane_skew_bad/remove_delay.tcl,$(ODB),CORNER=$(CORNER) SPEF=)

# lane skew reports of a run at ss and ff, each on the hand-off parasitics of its corner
.PHONY: lane-skew-report
LANE_SKEW_REPORTS ?= runs
LANE_SKEW_SPEF_ss ?= build/views/columbine_dcr_ss_100C_1v60.spef
LANE_SKEW_SPEF_ff ?= build/views/columbine_dcr_ff_n40C_1v95.spef
lane-skew-report: ODB ?= $(SCRIPTS_RESULTS)/6_final.odb
lane-skew-report:
	@test -n "$(RUN)" || { echo "lane-skew-report: name the run, as in RUN=route-3"; exit 1; }
	$(call scripts_run,lane-skew,ODB=$(ODB) CORNER=ss SPEF=$(LANE_SKEW_SPEF_ss) RUN=$(RUN) \
	  REPORT=$(LANE_SKEW_REPORTS)/lane_skew_ss.rpt,$(SCRIPTS_WORK)/lane_skew_report_ss.log)
	$(call scripts_run,lane-skew,ODB=$(ODB) CORNER=ff SPEF=$(LANE_SKEW_SPEF_ff) RUN=$(RUN) \
	  REPORT=$(LANE_SKEW_REPORTS)/lane_skew_ff.rpt,$(SCRIPTS_WORK)/lane_skew_report_ff.log)

# clock insertion and skew
clock-tree: ODB ?= $(SCRIPTS_RESULTS)/4_cts.odb
clock-tree:
	$(call scripts_run,clock-tree,ODB=$(ODB) CORNER=$(CORNER) SPEF=$(SPEF),$(SCRIPTS_WORK)/clock_tree_$(CORNER).log)

# the tree stage: global routing of the tree's database, timed with the kit's cut resistances, against
# the tree-stage limits; CLOCK_RULES=1 puts the core_clk distribution under double spacing first
CLOCK_RULES ?= 0
clock-tree-stage: ODB ?= $(SCRIPTS_RESULTS)/4_cts.odb
clock-tree-stage:
	$(call scripts_run,clock-tree,ODB=$(ODB) CORNER=$(CORNER) GLOBAL_ROUTE=1 STAGE=tree CLOCK_RULES=$(CLOCK_RULES),$(SCRIPTS_WORK)/clock_tree_stage_$(CORNER).log)

# core_clk distribution layers on the routed database
clock-layers: ODB ?= $(SCRIPTS_RESULTS)/6_final.odb
clock-layers:
	$(call scripts_run,clock-layers,ODB=$(ODB),$(SCRIPTS_WORK)/clock_layers.log)

# stage-cost estimate of a planned clock path, and every spoiled path description must fail
CLOCK_PATH ?= flow/estimate/east.tcl
clock-estimate:
	@mkdir -p build/estimate
	@CLOCK_PATH=$(CLOCK_PATH) openroad -no_splash -threads 2 -exit scripts/clock_estimate.tcl \
	  > build/estimate/$(basename $(notdir $(CLOCK_PATH))).log 2>&1; status=$$?; \
	  sed -n '/^clock estimate: /,$$p' build/estimate/$(basename $(notdir $(CLOCK_PATH))).log; exit $$status

clock-estimate-fails:
	@mkdir -p build/estimate
	@for case in tests/cases/clock_estimate_bad/*.tcl; do \
	  CLOCK_PATH=$$case openroad -no_splash -threads 2 -exit scripts/clock_estimate.tcl > build/estimate/bad.log 2>&1; status=$$?; \
	  grep '^clock estimate: FAIL' build/estimate/bad.log || tail -5 build/estimate/bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^clock estimate: FAIL' build/estimate/bad.log; then echo "clock-estimate did not fail on $$case"; exit 1; fi; \
	done

clock-tree-fails: ODB ?= $(SCRIPTS_RESULTS)/4_cts.odb
clock-tree-fails:
	$(call scripts_fails,clock-tree,tests/cases/clock_tree_bad/delay_sink.tcl,$(ODB),CORNER=$(CORNER) SPEF=)

# A routed database with one clock net more than its SPEF covers must fail on that net.
clock-tree-annotation-fails: ODB ?= $(SCRIPTS_RESULTS)/6_final.odb
clock-tree-annotation-fails:
	$(call scripts_fails,clock-tree,tests/cases/clock_tree_bad/split_clock_net.tcl,$(ODB),CORNER=$(CORNER) SPEF=$(or $(SPEF),$(SCRIPTS_RESULTS)/6_final.spef))
	@grep -q '^clock tree: FAIL no parasitics on clock net clock_tree_bad_net$$' $(SCRIPTS_WORK)/clock-tree_bad.log \
	  || { echo "clock-tree did not report the clock net without parasitics"; exit 1; }

# utilization at the floorplan
utilization: ODB ?= $(SCRIPTS_RESULTS)/2_floorplan.odb
utilization:
	$(call scripts_run,utilization,ODB=$(ODB) TOLERANCE=$(TOLERANCE),$(SCRIPTS_WORK)/utilization.log)

utilization-fails: ODB ?= $(SCRIPTS_RESULTS)/2_floorplan.odb
utilization-fails:
	$(call scripts_fails,utilization,tests/cases/utilization_bad/extra_macro.tcl,$(ODB),TOLERANCE=$(TOLERANCE))

# SRAM address and mask transitions at ss and clock pin transitions at tt, on extracted wires
SRAM_PINS_SPEF ?= build/flow/objects/sky130hd/columbine_dcr/$(or $(ECO2_VARIANT),power_eco2)/eco/final
sram-pins: ODB ?= build/flow/results/sky130hd/columbine_dcr/$(or $(ECO2_VARIANT),power_eco2)/6_final.odb
sram-pins:
	$(call scripts_run,sram-pins,ODB=$(ODB) SPEF_SS=$(SRAM_PINS_SPEF)/slow.spef SPEF_TT=$(SRAM_PINS_SPEF)/typical.spef,$(SCRIPTS_WORK)/sram_pins.log)
