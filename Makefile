# columbine_dcr: RTL, bench, flow and sign-off

SIGNOFF_CONFIG := signoff/columbine_dcr.toml
# release 1.4, the ECO on release 1.3's final database, built from its own commit
SIGNOFF_ECO_CONFIG := signoff/columbine_dcr_eco.toml
# release 1.5, built again from synthesis with both ECO stages
SIGNOFF_POWER_CONFIG := signoff/columbine_dcr_power.toml

.PHONY: all test

all: test

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include flow/eco.mk
include flow/eco2.mk
include flow/views.mk
include tests/unit/unit.mk
include tests/sim.mk
include tests/power/power.mk
include scripts/scripts.mk

# the test command: lock, bench on the RTL, its mutants and coverage
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
