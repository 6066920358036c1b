FLOW_VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
FLOW_VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
FLOW_VIEWS_THREADS ?= 4
FLOW_VIEWS_DIR ?= build/views
FLOW_VIEWS_LOGS = $(FLOW_VIEWS_DIR)/logs
FLOW_VIEWS_TOP := columbine_dcr
FLOW_VIEWS_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLOW_VIEWS_SRAM_LIBS = $(foreach macro,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_VIEWS)/$(macro).lib)
FLOW_VIEWS_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
FLOW_VIEWS_CUT_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# corners
FLOW_VIEWS_PVT_slow := ss_100C_1v60
FLOW_VIEWS_PVT_fast := ff_n40C_1v95
FLOW_VIEWS_RC_slow := max
FLOW_VIEWS_RC_fast := min
FLOW_VIEWS_PVT_ss := $(FLOW_VIEWS_PVT_slow)
FLOW_VIEWS_PVT_ff := $(FLOW_VIEWS_PVT_fast)

# $(1) corner, $(2) mode
define flow_views_timing
	@rm -f $(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP)_$(2)_$(FLOW_VIEWS_PVT_$(1)).sdc
	VIEWS_CORNER=$(FLOW_VIEWS_PVT_$(1)) VIEWS_MODE=$(2) VIEWS_TOP=$(FLOW_VIEWS_TOP) VIEWS_DIR=$(FLOW_VIEWS_DIR) \
	  VIEWS_LIBS="$(FLOW_VIEWS_CELL_LIBS)/sky130_fd_sc_hd__$(FLOW_VIEWS_PVT_$(1)).lib $(FLOW_VIEWS_SRAM_LIBS)" \
	  VIEWS_LIBERTY=$(if $(filter func,$(2)),1,0) sta -no_splash -threads $(FLOW_VIEWS_THREADS) -exit flow/views_timing.tcl \
	  > $(FLOW_VIEWS_LOGS)/$(1)_$(2).log 2>&1 || { tail -20 $(FLOW_VIEWS_LOGS)/$(1)_$(2).log; exit 1; }
	@grep -E '^(views:|worst slack)' $(FLOW_VIEWS_LOGS)/$(1)_$(2).log
endef

.PHONY: views views-database views-gds views-layout views-slow-spef views-fast-spef views-slow views-fast \
  views-slow-shift views-fast-shift views-commit

# hand-off views of the routed block
views: views-gds views-layout views-slow views-fast views-slow-shift views-fast-shift
	@ls -l $(FLOW_VIEWS_DIR) | grep -v '^total'

views-database:
	@test -f $(FLOW_VIEWS_ODB) || { echo "views: no database at $(FLOW_VIEWS_ODB)"; exit 1; }
	@mkdir -p $(FLOW_VIEWS_LOGS)

# gds
# A GDS older than the database was streamed from an earlier layout, so it is refused.
views-gds: views-database
	@rm -f $(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP).gds
	@test -f $(FLOW_VIEWS_GDS) || { echo "views: no GDS at $(FLOW_VIEWS_GDS)"; exit 1; }
	@if [ $(FLOW_VIEWS_GDS) -ot $(FLOW_VIEWS_ODB) ]; then echo "views: $(FLOW_VIEWS_GDS) is older than $(FLOW_VIEWS_ODB)"; exit 1; fi
	cp $(FLOW_VIEWS_GDS) $(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP).gds

# abstract and netlists
views-layout: views-database
	@rm -f $(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP).lef $(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP).v $(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP)_power.v
	VIEWS_ODB=$(FLOW_VIEWS_ODB) VIEWS_DIR=$(FLOW_VIEWS_DIR) VIEWS_CLOCK_SDC="constraints/func.sdc constraints/shift.sdc" \
	  openroad -no_splash -threads $(FLOW_VIEWS_THREADS) -exit flow/views_layout.tcl > $(FLOW_VIEWS_LOGS)/layout.log 2>&1 \
	  || { tail -20 $(FLOW_VIEWS_LOGS)/layout.log; exit 1; }
	@grep '^views:' $(FLOW_VIEWS_LOGS)/layout.log

# parasitics, one corner a session
views-slow-spef views-fast-spef: views-%-spef: views-database
	@rm -f $(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP)_$(FLOW_VIEWS_PVT_$*).spef
	VIEWS_CORNER=$(FLOW_VIEWS_PVT_$*) VIEWS_ODB=$(FLOW_VIEWS_ODB) VIEWS_DIR=$(FLOW_VIEWS_DIR) \
	  VIEWS_RCX_RULES=$(FLOW_VIEWS_RCX_RULES).$(FLOW_VIEWS_RC_$*).calibre VIEWS_CUT_LEF=$(FLOW_VIEWS_CUT_LEF) \
	  openroad -no_splash -threads $(FLOW_VIEWS_THREADS) -exit flow/views_parasitics.tcl > $(FLOW_VIEWS_LOGS)/$*_spef.log 2>&1 \
	  || { tail -20 $(FLOW_VIEWS_LOGS)/$*_spef.log; exit 1; }
	@grep '^views:' $(FLOW_VIEWS_LOGS)/$*_spef.log

# timing model and functional constraints, one corner a session
views-slow views-fast: views-%: views-layout views-%-spef
	@rm -f $(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP)_$(FLOW_VIEWS_PVT_$*).lib
	$(call flow_views_timing,$*,func)

# scan shift constraints
views-slow-shift views-fast-shift: views-%-shift: views-layout views-%-spef
	$(call flow_views_timing,$*,shift)

# The abstract and the timing models are kept in views/, where sign-off compares them with a rebuild.
views-commit:
	@mkdir -p views
	cp $(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP).lef $(foreach corner,slow fast,$(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP)_$(FLOW_VIEWS_PVT_$(corner)).lib) views/

# liberty against the block
# Each corner times the hand-off netlist with its SPEF, then the model in a wrapper, and compares them.
LIBERTY_CHECK_WORK = $(FLOW_VIEWS_DIR)/check
LIBERTY_CHECK = CORNER=$(1) VIEWS=$(FLOW_VIEWS_DIR) WORK=$(LIBERTY_CHECK_WORK) SRAM_VIEWS=$(FLOW_SRAM_VIEWS) \
  sta -no_splash -threads $(FLOW_VIEWS_THREADS) -exit scripts/liberty_check.tcl

.PHONY: liberty-check liberty-check-ss liberty-check-ff liberty-check-fails

liberty-check: liberty-check-ss liberty-check-ff

liberty-check-ss liberty-check-ff: liberty-check-%:
	@mkdir -p $(LIBERTY_CHECK_WORK)
	@ROLE=block $(call LIBERTY_CHECK,$*) > $(LIBERTY_CHECK_WORK)/block_$*.log 2>&1 \
	  || { tail -20 $(LIBERTY_CHECK_WORK)/block_$*.log; exit 1; }
	@ROLE=model $(call LIBERTY_CHECK,$*) > $(LIBERTY_CHECK_WORK)/model_$*.log 2>&1; status=$$?; \
	  if grep -q '^liberty check: ' $(LIBERTY_CHECK_WORK)/model_$*.log; then grep '^liberty check: ' $(LIBERTY_CHECK_WORK)/model_$*.log; \
	  else tail -20 $(LIBERTY_CHECK_WORK)/model_$*.log; fi; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	  tail -1 $(LIBERTY_CHECK_WORK)/model_$*.log | grep -q '^liberty check: PASS' || { echo "liberty check: FAIL, the check did not finish"; exit 1; }

# the check on a spoiled copy of the model must fail
liberty-check-fails: CORNER ?= ss
liberty-check-fails:
	@mkdir -p $(LIBERTY_CHECK_WORK)
	@test -f $(LIBERTY_CHECK_WORK)/block_$(CORNER).txt || ROLE=block $(call LIBERTY_CHECK,$(CORNER)) > $(LIBERTY_CHECK_WORK)/block_$(CORNER).log 2>&1 \
	  || { tail -20 $(LIBERTY_CHECK_WORK)/block_$(CORNER).log; exit 1; }
	tclsh tests/cases/liberty_bad/shift_hold.tcl $(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP)_$(FLOW_VIEWS_PVT_$(CORNER)).lib \
	  $(LIBERTY_CHECK_WORK)/bad_$(CORNER).lib
	@ROLE=model LIBERTY=$(LIBERTY_CHECK_WORK)/bad_$(CORNER).lib $(call LIBERTY_CHECK,$(CORNER)) > $(LIBERTY_CHECK_WORK)/bad_$(CORNER).log 2>&1; \
	  status=$$?; grep '^liberty check: .*FAIL' $(LIBERTY_CHECK_WORK)/bad_$(CORNER).log || tail -20 $(LIBERTY_CHECK_WORK)/bad_$(CORNER).log; \
	  if [ $$status -eq 0 ] || ! tail -1 $(LIBERTY_CHECK_WORK)/bad_$(CORNER).log | grep -q '^liberty check: FAIL'; then \
	    echo "liberty-check did not fail on tests/cases/liberty_bad/shift_hold.tcl"; exit 1; fi; \
	  echo "liberty-check failed on tests/cases/liberty_bad/shift_hold.tcl as it must"
