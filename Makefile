# ---------------------------------------------------------------------------
# Makefile    build, test and sign-off of the cluster compressor
# ---------------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all unit ci signoff signoff-function signoff-early clean

all: model bench place

include model/model.mk
include tb/bench.mk
include tb/unit/tcc_coder_lane.mk
include scripts/checks.mk
include flow/flow.mk
include flow/route.mk
include eco/eco.mk

# ---------------------------------------------------------------------------
# Unit testbenches
# ---------------------------------------------------------------------------

unit:
	tb/unit/run_track_loop.sh
	tb/unit/run_control.sh
	$(MAKE) --no-print-directory -f Makefile lane-bench

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/tcc.toml
SIGNOFF_ONLY   ?= lock,design,bench,coverage,mutants

# Full build from the RTL to GDS, the sign-off command in every mode and
# corner, and the project's own checks on the final netlist and database
signoff:
	scripts/signoff_steps.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY) --out build/signoff/function

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_1_global.odb --out build/signoff/early

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci:
	scripts/ci_steps.sh

clean:
	rm -rf build/*

# ---------------------------------------------------------------------------
# Generated sign-off settings
# ---------------------------------------------------------------------------

# The [power] table of signoff/tcc.toml: feed points at both ends of every
# met5 strap of the floorplan's power grid
power-sources:
	@POWER_ODB=$(FLOW_DIR)/2_floorplan.odb openroad -exit -no_init scripts/power/power_sources.tcl 2>/dev/null \
	    | sed -n '/^# Generated/,$$p'
