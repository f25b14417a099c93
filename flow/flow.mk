# ---------------------------------------------------------------------------
# flow.mk    synthesis, floorplan and placement stages
# ---------------------------------------------------------------------------

FLOW_DIR      ?= build/flow
FLOW_THREADS  ?= 8
FLOW_LOGS     := $(FLOW_DIR)/logs
ORFS_RESULTS  := $(FLOW_DIR)/orfs/results/sky130hd/tcc/base
SYNTH_NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
SRAM_VIEWS    := $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
OPENROAD      := FLOW_THREADS=$(FLOW_THREADS) openroad -exit -no_init

FLOORPLAN_STAGES := floorplan macros pins taps pdn
PLACE_STAGES     := global repair detail

.PHONY: views synth floorplan place flow-ci flow-ci-fault check-floorplan check-floorplan-fault

# ---------------------------------------------------------------------------
# Views and synthesis
# ---------------------------------------------------------------------------

views: $(SRAM_VIEWS)

$(SRAM_VIEWS): flow/sram_views.sh flow/sram_antenna.py
	sh flow/sram_views.sh $(FLOW_DIR)/views

# Synthesis, floorplan and placement are file targets like the later
# stages, so that make restarts from the stage whose script or input changed.
# A stage whose last step fails removes its database.
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SRAM_VIEWS) $(wildcard rtl/*.v) flow/config.mk flow/synth_trees.tcl constraints/tcc_flow.sdc \
                  flow/synth_report.tcl | $(FLOW_LOGS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR)/orfs \
	    clean_synth synth > $(FLOW_LOGS)/synth.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/synth.log; rm -f $@; exit 1; }
	$(OPENROAD) flow/synth_report.tcl > $(FLOW_LOGS)/synth_report.log 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/synth_report.log; rm -f $@; exit 1; }
	@head -n 7 $(FLOW_DIR)/reports/synth_cells.txt

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own.
define run_stage
	$(OPENROAD) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(1).log; exit 1; }
	@echo "stage $(1) done"

endef

STAGE_COMMON := flow/open.tcl constraints/tcc_flow.sdc

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) $(foreach stage,$(FLOORPLAN_STAGES),flow/$(stage).tcl) \
                             flow/scan_replace.tcl $(STAGE_COMMON) | $(FLOW_LOGS)
	@rm -f $@
	$(foreach stage,$(FLOORPLAN_STAGES),$(call run_stage,$(stage)))

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(foreach stage,$(PLACE_STAGES) report,flow/$(stage).tcl) \
                         flow/scan_stitch.tcl flow/spine.tcl flow/layout_image.py $(STAGE_COMMON) | $(FLOW_LOGS)
	@rm -f $@
	$(foreach stage,$(PLACE_STAGES),$(call run_stage,$(stage)))
	$(OPENROAD) flow/report.tcl > $(FLOW_LOGS)/report.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/report.log; rm -f $@; exit 1; }
	@echo "stage report done"
	klayout -b -r flow/layout_image.py -rd def_file=$(FLOW_DIR)/3_place.def \
	    -rd png_file=$(FLOW_DIR)/3_place.png > $(FLOW_LOGS)/layout_image.log 2>&1 || { rm -f $@; exit 1; }
	@cat $(FLOW_DIR)/reports/3_place_summary.rpt

# Through global placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
flow-ci: synth floorplan
	$(call run_stage,global)
	$(OPENROAD) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_checks.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)' $(FLOW_LOGS)/ci_checks.log; \
	    if grep -hE '$(UNMATCHED)' $(addprefix $(FLOW_LOGS)/,$(addsuffix .log,$(FLOORPLAN_STAGES) global ci_checks)); then \
	        echo "FAIL constraints: a constraint matches nothing"; exit 1; fi; \
	    echo "pass constraints: every constraint matches"; exit $$status

UNMATCHED := \[WARNING STA-[0-9]+\] .* not found

# The CI checks must fail on a placed design with an unclocked flop, two
# overlapping SRAMs, an open supply pin and a constraint on a missing port.
flow-ci-fault:
	mkdir -p $(FLOW_DIR)/check
	$(OPENROAD) tests/cases/flow_ci_faults/damage.tcl > $(FLOW_LOGS)/ci_fault.log 2>&1
	CI_STAGE=check/ci_fault CI_EXTRA_SDC=tests/cases/flow_ci_faults/unmatched.sdc \
	    $(OPENROAD) flow/ci_checks.tcl >> $(FLOW_LOGS)/ci_fault.log 2>&1; \
	    grep -E '^(pass|FAIL)' $(FLOW_LOGS)/ci_fault.log; \
	    for item in constraints macros supplies; do \
	        grep -q "^FAIL $$item" $(FLOW_LOGS)/ci_fault.log || { echo "flow-ci-fault: $$item passed"; exit 1; }; done; \
	    grep -qE '$(UNMATCHED)' $(FLOW_LOGS)/ci_fault.log || { echo "flow-ci-fault: the missing port passed"; exit 1; }; \
	    echo "flow-ci-fault: every planted fault failed, as it must"

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

CHECK_PLACED ?= $(FLOW_DIR)/3_place.odb

check-floorplan:
	CHECK_PLACED=$(CHECK_PLACED) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|OPEN|note|floorplan check)' $(FLOW_LOGS)/check_floorplan.log; exit $$status

# The check must fail on a floorplan whose die is 10% too wide, and on a
# pending row for an item that passes.
check-floorplan-fault:
	mkdir -p $(FLOW_DIR)/check
	$(OPENROAD) tests/cases/floorplan_wide_outline/widen.tcl > $(FLOW_LOGS)/check_fault.log 2>&1
	CHECK_PLACED=$(FLOW_DIR)/check/wide_outline.odb CHECK_FLOORPLAN=$(FLOW_DIR)/check/wide_outline.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl >> $(FLOW_LOGS)/check_fault.log 2>&1; \
	    status=$$?; grep -E '^FAIL outline' $(FLOW_LOGS)/check_fault.log; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL outline' $(FLOW_LOGS)/check_fault.log; then \
	        echo "check-floorplan-fault: the check failed on the wide outline, as it must"; \
	    else echo "check-floorplan-fault: the check passed a wide outline"; exit 1; fi
	{ cat signoff/pending; echo "halo                                a row for an item that passes"; } > $(FLOW_DIR)/check/stale_pending
	CHECK_PLACED=$(FLOW_DIR)/2_floorplan.odb CHECK_PENDING=$(FLOW_DIR)/check/stale_pending \
	    $(OPENROAD) scripts/check_floorplan.tcl >> $(FLOW_LOGS)/check_fault.log 2>&1; \
	    status=$$?; grep -E '^FAIL halo' $(FLOW_LOGS)/check_fault.log; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL halo: listed' $(FLOW_LOGS)/check_fault.log; then \
	        echo "check-floorplan-fault: the check failed on a pending row with nothing under it, as it must"; \
	    else echo "check-floorplan-fault: the check passed a stale pending row"; exit 1; fi

$(FLOW_LOGS):
	mkdir -p $@
