FLOW_HOME ?= /opt/orfs/flow
FLOW_VIEWS_ODB ?= build/flow/results/sky130hd/columbine_dcr/base/6_final.odb
FLOW_VIEWS_GDS ?= build/flow/results/sky130hd/columbine_dcr/base/6_final.gds
FLOW_VIEWS_THREADS ?= 4
FLOW_VIEWS_DIR := build/views
FLOW_VIEWS_LOGS := $(FLOW_VIEWS_DIR)/logs
FLOW_VIEWS_SDC := $(FLOW_VIEWS_DIR)/work/func_model.sdc
FLOW_VIEWS_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLOW_VIEWS_SRAM_LIBS = $(foreach macro,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_VIEWS)/$(macro).lib)
FLOW_VIEWS_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# corners
FLOW_VIEWS_PVT_slow := ss_100C_1v60
FLOW_VIEWS_PVT_fast := ff_n40C_1v95
FLOW_VIEWS_RC_slow := max
FLOW_VIEWS_RC_fast := min

.PHONY: views views-database views-gds views-sdc views-layout views-slow views-fast

# hand-off views of the routed block
views: views-gds views-sdc views-layout views-slow views-fast
	@ls -l $(FLOW_VIEWS_DIR) | grep -v '^total'

views-database:
	@test -f $(FLOW_VIEWS_ODB) || { echo "views: no database at $(FLOW_VIEWS_ODB)"; exit 1; }

# gds
# A GDS older than the database was streamed from an earlier layout, so it is refused.
views-gds: views-database
	@mkdir -p $(FLOW_VIEWS_DIR)
	@rm -f $(FLOW_VIEWS_DIR)/columbine_dcr.gds
	@if [ ! -f $(FLOW_VIEWS_GDS) ]; then \
	  echo "views: SKIPPED columbine_dcr.gds, there is no $(FLOW_VIEWS_GDS)"; \
	elif [ $(FLOW_VIEWS_GDS) -ot $(FLOW_VIEWS_ODB) ]; then \
	  echo "views: $(FLOW_VIEWS_GDS) is older than $(FLOW_VIEWS_ODB)"; exit 1; \
	else \
	  cp $(FLOW_VIEWS_GDS) $(FLOW_VIEWS_DIR)/columbine_dcr.gds && echo "views: columbine_dcr.gds copied from $(FLOW_VIEWS_GDS)"; \
	fi

# constraints of each mode
views-sdc:
	@mkdir -p $(FLOW_VIEWS_DIR)
	cp constraints/func.sdc $(FLOW_VIEWS_DIR)/columbine_dcr_func.sdc
	cp constraints/shift.sdc $(FLOW_VIEWS_DIR)/columbine_dcr_shift.sdc

$(FLOW_VIEWS_SDC): constraints/func.sdc flow/views_sdc.tcl
	tclsh flow/views_sdc.tcl constraints/func.sdc $@

# abstract and netlists
views-layout: views-database
	@mkdir -p $(FLOW_VIEWS_LOGS)
	@rm -f $(FLOW_VIEWS_DIR)/columbine_dcr.lef $(FLOW_VIEWS_DIR)/columbine_dcr.v $(FLOW_VIEWS_DIR)/columbine_dcr_power.v
	VIEWS_ODB=$(FLOW_VIEWS_ODB) VIEWS_DIR=$(FLOW_VIEWS_DIR) \
	  openroad -no_splash -threads $(FLOW_VIEWS_THREADS) -exit flow/views_layout.tcl > $(FLOW_VIEWS_LOGS)/layout.log 2>&1 \
	  || { tail -20 $(FLOW_VIEWS_LOGS)/layout.log; exit 1; }
	@grep '^views:' $(FLOW_VIEWS_LOGS)/layout.log

# timing models and parasitics, one corner a session
views-slow views-fast: views-%: $(FLOW_VIEWS_SDC) views-database
	@mkdir -p $(FLOW_VIEWS_LOGS)
	@rm -f $(FLOW_VIEWS_DIR)/columbine_dcr_$(FLOW_VIEWS_PVT_$*).lib $(FLOW_VIEWS_DIR)/columbine_dcr_$(FLOW_VIEWS_PVT_$*).spef
	VIEWS_CORNER=$* VIEWS_NAME=columbine_dcr_$(FLOW_VIEWS_PVT_$*) VIEWS_ODB=$(FLOW_VIEWS_ODB) VIEWS_SDC=$(FLOW_VIEWS_SDC) \
	  VIEWS_LIBS="$(FLOW_VIEWS_CELL_LIBS)/sky130_fd_sc_hd__$(FLOW_VIEWS_PVT_$*).lib $(FLOW_VIEWS_SRAM_LIBS)" \
	  VIEWS_RCX_RULES=$(FLOW_VIEWS_RCX_RULES).$(FLOW_VIEWS_RC_$*).calibre VIEWS_DIR=$(FLOW_VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads $(FLOW_VIEWS_THREADS) -exit flow/views_timing.tcl > $(FLOW_VIEWS_LOGS)/$*.log 2>&1 \
	  || { tail -20 $(FLOW_VIEWS_LOGS)/$*.log; exit 1; }
	@grep -E '^(views:|worst slack)' $(FLOW_VIEWS_LOGS)/$*.log
