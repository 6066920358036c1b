FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# Release 1.5, the workload power release, is built in variants of its own. Release 1.4 and the
# releases before it are built from their own commits (tag v1.4), where base, eco and eco2 hold them.
FLOW_VARIANT ?= power
FLOW_WORK := build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/columbine_dcr/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/columbine_dcr/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_SRAM_VIEWS = $(FLOW_WORK)/views
FLOW_SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# The RTL comes from rtl/ unless FLOW_RTL names other files, as for a bring-up stand-in.
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) SRAM_VIEWS=$(FLOW_SRAM_VIEWS) VERILOG_FILES="$(FLOW_RTL)"

FLOW_CONFIG = flow/config.mk
FLOW_CONSTRAINTS = constraints/flow.sdc constraints/func.sdc
FLOW_SYNTH_INPUTS = $(FLOW_CONFIG) $(FLOW_CONSTRAINTS) flow/sram_views.tcl $(FLOW_RTL)
FLOW_FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(FLOW_CONSTRAINTS) flow/floorplan.tcl flow/plan.tcl flow/pdn.tcl
FLOW_PLACE_INPUTS = $(FLOW_CONFIG) flow/place.tcl flow/scan.tcl flow/resize.tcl flow/legalize.tcl flow/plan.tcl
FLOW_CTS_INPUTS = $(FLOW_CONFIG) $(FLOW_CONSTRAINTS) flow/cts_prepare.tcl flow/clock_trunk.tcl flow/clock_one_trunk.tcl flow/cts.tcl flow/legalize.tcl
FLOW_ROUTE_INPUTS = $(FLOW_CONFIG) flow/global_route.tcl flow/routing_layers.tcl flow/antennas.tcl flow/antenna_repair.tcl flow/detail_route.tcl flow/legalize.tcl
FLOW_GDS_INPUTS = $(FLOW_CONFIG)
# detailed routing takes three times the threads of the other stages; the machine has 15 cores, and
# three stay free for the reports that run beside it
FLOW_ROUTE_CORES ?= 12

.PHONY: synth floorplan place cts route gds signoff ci-flow ci-flow-fails flow-images flow-images-final flow-timing check-floorplan check-floorplan-fails FORCE

# Each stage keeps a digest of what it was built from: its own inputs and the digest of the stage
# before it. The digest file is rewritten only when the digest changes, so make reruns a stage
# when the content of an input changes and not when a date does. $(1) stage, $(2) files, $(3) earlier
# digest, $(4) the stage's result.
define flow_digest
$(FLOW_STAMPS)/$(1).digest: FORCE $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo "$(FLOW_RTL)"; } | sha256sum > $$@.new
	@if [ -f $(4) ] && cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_digest,views,flow/sram_views.tcl,,$(FLOW_SRAM_VIEWS)/views.done))
$(eval $(call flow_digest,synth,$(FLOW_SYNTH_INPUTS),,$(FLOW_RESULTS)/1_synth.odb))
$(eval $(call flow_digest,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_STAMPS)/synth.netlist,$(FLOW_RESULTS)/2_floorplan.odb))
$(eval $(call flow_digest,gpl,$(FLOW_PLACE_INPUTS),$(FLOW_STAMPS)/floorplan.done,$(FLOW_RESULTS)/3_3_place_gp.odb))
$(eval $(call flow_digest,place,$(FLOW_PLACE_INPUTS),$(FLOW_STAMPS)/gpl.done,$(FLOW_RESULTS)/3_place.odb))
$(eval $(call flow_digest,cts,$(FLOW_CTS_INPUTS),$(FLOW_STAMPS)/place.done,$(FLOW_RESULTS)/4_cts.odb))
$(eval $(call flow_digest,route,$(FLOW_ROUTE_INPUTS),$(FLOW_STAMPS)/cts.done,$(FLOW_RESULTS)/5_route.odb))
$(eval $(call flow_digest,gds,$(FLOW_GDS_INPUTS),$(FLOW_STAMPS)/route.done,$(FLOW_RESULTS)/6_final.gds))

# sram views
$(FLOW_SRAM_VIEWS)/views.done: $(FLOW_STAMPS)/views.digest
	tclsh flow/sram_views.tcl $(FLOW_SRAM_VIEWS) $(FLOW_SRAM_MACROS)
	cp $< $@

# synthesis
# The netlist's own digest starts the floorplan's, so a change to the RTL that leaves the netlist as it
# was stops here.
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.digest $(FLOW_SRAM_VIEWS)/views.done
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(FLOW_STAMPS)/synth.netlist: $(FLOW_STAMPS)/synth.done
	@sha256sum $(FLOW_RESULTS)/1_2_yosys.v | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth: $(FLOW_STAMPS)/synth.done

# floorplan, macros, taps and grid
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.digest
	$(ORFS) do-floorplan
	cp $< $@

floorplan: $(FLOW_STAMPS)/floorplan.done

# global placement
$(FLOW_STAMPS)/gpl.done: $(FLOW_STAMPS)/gpl.digest
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

# repair and detailed placement
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.digest
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

place: $(FLOW_STAMPS)/place.done

# clock trees, scan clock pins and timing repair
# CLOCK_TREE names the core_clk distribution: trunk, release 1.3's, or one_trunk, the fifth attempt's
# (runs/clock_trunk.rst), which is built only in a variant of its own (cts-trial).
CLOCK_TREE ?= trunk
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.digest
	CLOCK_TREE=trunk $(ORFS) do-4_1_cts do-4_cts
	cp $< $@

# a clock tree trial on the placement of the variant CTS_TRIAL_FROM, in the variant FLOW_VARIANT, with
# ONE_TRUNK settings for the one-trunk tree
CTS_TRIAL_FROM ?= power
.PHONY: cts-trial
cts-trial: $(FLOW_WORK)/stamps/$(CTS_TRIAL_FROM)/place.done
	@test "$(FLOW_VARIANT)" != $(CTS_TRIAL_FROM) || { echo "cts-trial: name a variant of its own, as in FLOW_VARIANT=t5d"; exit 1; }
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(FLOW_WORK)/results/sky130hd/columbine_dcr/$(CTS_TRIAL_FROM)/3_place.odb $(FLOW_WORK)/results/sky130hd/columbine_dcr/$(CTS_TRIAL_FROM)/3_place.sdc $(FLOW_RESULTS)/
	CLOCK_TREE=$(CLOCK_TREE) ONE_TRUNK="$(ONE_TRUNK)" $(ORFS) do-4_1_cts do-4_cts

cts: $(FLOW_STAMPS)/cts.done

# global route, antennas, detailed route and filler cells
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.digest
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

route: $(FLOW_STAMPS)/route.done

# final database, netlist, parasitics and the merged gds
$(FLOW_STAMPS)/gds.done: $(FLOW_STAMPS)/gds.digest
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $< $@

gds: $(FLOW_STAMPS)/gds.done

# every result of release 1.5, the closure ECO on the routed database and release 1.4's ECO scripts on
# the closure ECO's result, then the hand-off views, which the rebuilt check compares with the
# committed ones, the sign-off run over all checks, modes and corners, and the project's own checks on
# the final layout, among them the core_clk distribution's layers and the SRAM pins' transitions
# The clock and lane scripts read the hand-off parasitics of their corner, extracted with the kit's
# via resistances as sign-off extracts, where the flow's own SPEF has the platform's via3 and via4
# at about a tenth of them.
SIGNOFF_CORES ?= 12
# SIGNOFF_FLAGS passes more options to the sign-off run, such as --record after a change that moves its
# figures
SIGNOFF_FLAGS ?=
# ECO_VARIANT (flow/eco.mk) names the closure ECO's variant and ECO2_VARIANT (flow/eco2.mk) the second
# ECO's, which sign-off reads with -D variant
ECO_VARIANT ?= power_eco
ECO2_VARIANT ?= power_eco2
FLOW_FINAL = $(FLOW_WORK)/results/sky130hd/columbine_dcr/$(ECO2_VARIANT)
signoff: $(FLOW_WORK)/stamps/$(ECO2_VARIANT)/eco2.done
	@status=0; \
	  $(MAKE) --no-print-directory views FLOW_VIEWS_ODB=$(FLOW_FINAL)/6_final.odb FLOW_VIEWS_GDS=$(FLOW_FINAL)/6_final.gds || status=1; \
	  signoff run $(SIGNOFF_POWER_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full -D variant=$(ECO2_VARIANT) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory scan-sim NETLIST=$(FLOW_FINAL)/6_final.v || status=1; \
	  $(MAKE) --no-print-directory xcheck || status=1; \
	  $(MAKE) --no-print-directory check-floorplan FLOW_CHECK_ODB=$(FLOW_FINAL)/6_final.odb || status=1; \
	  $(MAKE) --no-print-directory clock-layers ODB=$(FLOW_FINAL)/6_final.odb || status=1; \
	  $(MAKE) --no-print-directory sram-pins ODB=$(FLOW_FINAL)/6_final.odb || status=1; \
	  for corner in ss:$(FLOW_VIEWS_PVT_slow) ff:$(FLOW_VIEWS_PVT_fast); do \
	    spef=$(FLOW_VIEWS_DIR)/$(FLOW_VIEWS_TOP)_$${corner#*:}.spef; \
	    $(MAKE) --no-print-directory lane-skew ODB=$(FLOW_FINAL)/6_final.odb SPEF=$$spef CORNER=$${corner%:*} || status=1; \
	    $(MAKE) --no-print-directory clock-tree ODB=$(FLOW_FINAL)/6_final.odb SPEF=$$spef CORNER=$${corner%:*} || status=1; \
	  done; \
	  $(MAKE) --no-print-directory liberty-check FLOW_VIEWS_ODB=$(FLOW_FINAL)/6_final.odb || status=1; \
	  $(MAKE) --no-print-directory utilization || status=1; \
	  exit $$status

# placement pictures
flow-images:
	@mkdir -p $(FLOW_WORK)/images
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_IMAGE=$(FLOW_WORK)/images/$(FLOW_VARIANT)_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/images.tcl > $(FLOW_LOGS)/images.log 2>&1 || { tail -20 $(FLOW_LOGS)/images.log; exit 1; }
	@ls $(FLOW_WORK)/images/$(FLOW_VARIANT)_place*.png

# pictures of the final layout
flow-images-final:
	@mkdir -p $(FLOW_WORK)/images
	FLOW_ODB=$(FLOW_RESULTS)/6_final.odb FLOW_IMAGE=$(FLOW_WORK)/images/$(FLOW_VARIANT)_final.png FLOW_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/images.tcl > $(FLOW_LOGS)/images_final.log 2>&1 || { tail -20 $(FLOW_LOGS)/images_final.log; exit 1; }
	@ls $(FLOW_WORK)/images/$(FLOW_VARIANT)_final*.png

# timing of the placed design at both corners
FLOW_TIMING_SLOW = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach macro,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_VIEWS)/$(macro).lib)
FLOW_TIMING_FAST = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(foreach macro,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_VIEWS)/$(macro).lib)
flow-timing:
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_SLOW_LIBS="$(FLOW_TIMING_SLOW)" FLOW_FAST_LIBS="$(FLOW_TIMING_FAST)" \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/report_timing.tcl > $(FLOW_LOGS)/timing.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/timing.log; exit 1; }
	@grep '^timing:' $(FLOW_LOGS)/timing.log

# floorplan and scan check on the placed design
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
check-floorplan:
	@mkdir -p $(FLOW_LOGS)
	CHECK_ODB=$(FLOW_CHECK_ODB) CHECK_CONFIG=flow/config.mk \
	  openroad -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check:' $(FLOW_LOGS)/check_floorplan.log || tail -20 $(FLOW_LOGS)/check_floorplan.log; exit $$status

# the same check on a spoiled copy must fail, on each item that was spoiled
check-floorplan-fails:
	@mkdir -p $(FLOW_LOGS)
	CHECK_ODB=$(FLOW_CHECK_ODB) BAD_ODB=$(FLOW_WORK)/check_floorplan_bad.odb \
	  openroad -no_splash -exit tests/cases/floorplan_bad/break.tcl > $(FLOW_LOGS)/check_floorplan_break.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/check_floorplan_break.log; exit 1; }
	CHECK_ODB=$(FLOW_WORK)/check_floorplan_bad.odb CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
	  openroad -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep '^check: FAIL' $(FLOW_LOGS)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan passed a spoiled floorplan"; exit 1; fi; \
	  for item in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	    grep -q "^check: FAIL $$item:" $(FLOW_LOGS)/check_floorplan_bad.log || { echo "not caught: $$item"; exit 1; }; \
	  done; echo "check-floorplan failed on every spoiled item"

# ci: through global placement, then the flow's own checks on the placed database in each mode
FLOW_CI_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach macro,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_VIEWS)/$(macro).lib)
ci-flow: $(FLOW_STAMPS)/gpl.done
	@status=0; for mode in func shift; do \
	  FLOW_MODE=$$mode FLOW_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_LIBS="$(FLOW_CI_LIBS)" \
	    openroad -no_splash -threads $(NUM_CORES) -exit flow/ci_checks.tcl > $(FLOW_LOGS)/ci_$$mode.log 2>&1 || status=1; \
	  grep '^ci:' $(FLOW_LOGS)/ci_$$mode.log | grep -v PASS; \
	  grep '^ci: PASS' $(FLOW_LOGS)/ci_$$mode.log | wc -l | sed "s/^/ci: $$mode passed /"; \
	  if grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*not found' $(FLOW_LOGS)/ci_$$mode.log; then \
	    echo "ci: FAIL $$mode: a constraint matches nothing"; status=1; fi; \
	  grep -q "^ci: $$mode [0-9]* failed" $(FLOW_LOGS)/ci_$$mode.log || { tail -5 $(FLOW_LOGS)/ci_$$mode.log; status=1; }; \
	done; exit $$status

# the same checks on a spoiled copy must fail, on each item that was spoiled
ci-flow-fails: $(FLOW_STAMPS)/gpl.done
	FLOW_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_WORK)/ci_bad.odb \
	  openroad -no_splash -exit tests/cases/ci_bad/break.tcl > $(FLOW_LOGS)/ci_break.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/ci_break.log; exit 1; }
	@FLOW_MODE=func FLOW_ODB=$(FLOW_WORK)/ci_bad.odb FLOW_LIBS="$(FLOW_CI_LIBS)" FLOW_SDC=tests/cases/ci_bad/func.sdc \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/ci_checks.tcl > $(FLOW_LOGS)/ci_bad.log 2>&1; \
	  status=$$?; grep -E '^ci: FAIL' $(FLOW_LOGS)/ci_bad.log; \
	  if grep -qE '^\[(WARNING|ERROR) STA-[0-9]+\].*not found' $(FLOW_LOGS)/ci_bad.log; then \
	    echo "ci: FAIL func: a constraint matches nothing"; fi > $(FLOW_LOGS)/ci_bad_names.log; cat $(FLOW_LOGS)/ci_bad_names.log; \
	  if [ $$status -eq 0 ]; then echo "ci checks passed a spoiled design"; exit 1; fi; \
	  while read -r item; do \
	    cat $(FLOW_LOGS)/ci_bad.log $(FLOW_LOGS)/ci_bad_names.log | grep -q "^ci: FAIL func.*$$item" || { echo "not caught: $$item"; exit 1; }; \
	  done < tests/cases/ci_bad/expected.txt; echo "ci checks failed on every spoiled item"

FORCE:

# core_clk distribution over the final layout
FLOW_CLOCK_ODB ?= $(FLOW_FINAL)/6_final.odb
FLOW_CLOCK_IMAGE ?= $(FLOW_WORK)/images/$(ECO_VARIANT)_core_clk.png
FLOW_CLOCK_TITLE ?= columbine_dcr, core_clk distribution of $(ECO_VARIANT)
.PHONY: flow-images-clock
flow-images-clock:
	@mkdir -p $(dir $(FLOW_CLOCK_IMAGE)) $(FLOW_LOGS)
	FLOW_ODB=$(FLOW_CLOCK_ODB) FLOW_IMAGE=$(FLOW_CLOCK_IMAGE) FLOW_IMAGE_TITLE="$(FLOW_CLOCK_TITLE)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -threads 2 -exit flow/clock_image.tcl > $(FLOW_LOGS)/images_clock.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/images_clock.log; exit 1; }
	@grep '^clock image:' $(FLOW_LOGS)/images_clock.log

# placement coloured by unit, with its legend
FLOW_UNITS_ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOW_UNITS_IMAGE ?= $(FLOW_WORK)/images/$(FLOW_VARIANT)_units.png
FLOW_UNITS_TITLE ?= columbine_dcr, $(FLOW_VARIANT) placement by unit
.PHONY: flow-images-units
flow-images-units:
	@mkdir -p $(dir $(FLOW_UNITS_IMAGE)) $(FLOW_LOGS)
	FLOW_ODB=$(FLOW_UNITS_ODB) FLOW_IMAGE=$(FLOW_UNITS_IMAGE) FLOW_IMAGE_TITLE="$(FLOW_UNITS_TITLE)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -threads 2 -exit flow/unit_image.tcl > $(FLOW_LOGS)/images_units.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/images_units.log; exit 1; }
	@grep '^units:' $(FLOW_LOGS)/images_units.log

# the core_clk distribution in the channel between u_pmap1 and u_msgq, before and after release 1.4's
# ECO, for the ECO's record
flow-images-channel:
	@mkdir -p $(FLOW_WORK)/images
	for variant in $(ECO_VARIANT) $(ECO2_VARIANT); do \
	  FLOW_ODB=$(FLOW_WORK)/results/sky130hd/columbine_dcr/$$variant/6_final.odb FLOW_IMAGE=$(FLOW_WORK)/images/channel_$$variant.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -threads 2 -exit flow/channel_image.tcl > $(FLOW_WORK)/images/channel_$$variant.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/images/channel_$$variant.log; exit 1; }; \
	done
	@ls $(FLOW_WORK)/images/channel_*.png

# the clock gates' places by kind, for the power record
FLOW_GATES_ODB ?= $(FLOW_RESULTS)/6_final.odb
FLOW_GATES_IMAGE ?= $(FLOW_WORK)/images/$(FLOW_VARIANT)_gates.png
FLOW_GATES_TITLE ?= columbine_dcr clock gates, $(FLOW_VARIANT)
.PHONY: flow-images-gates
flow-images-gates:
	@mkdir -p $(dir $(FLOW_GATES_IMAGE)) $(FLOW_LOGS)
	FLOW_ODB=$(FLOW_GATES_ODB) FLOW_IMAGE=$(FLOW_GATES_IMAGE) FLOW_IMAGE_TITLE="$(FLOW_GATES_TITLE)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -threads 2 -exit flow/gate_image.tcl > $(FLOW_LOGS)/images_gates.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/images_gates.log; exit 1; }
	@grep '^gates:' $(FLOW_LOGS)/images_gates.log
