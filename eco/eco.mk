# ---------------------------------------------------------------------------
# eco.mk    east-bus revision on the routed base
# ---------------------------------------------------------------------------

ECO_DIR      ?= build/eco
ECO_BASE_DIR ?= $(FLOW_DIR)
# The revision's detailed route is pinned to four threads, so that it
# repeats exactly beside the base's sign-off.
ECO_THREADS  ?= 4
ECO_LOGS     := $(ECO_DIR)/logs
ECO_CONFIG   ?= signoff/tcc_eco.toml
ECO_ONLY     ?=

.PHONY: eco signoff-eco eco-check eco-check-fault

eco: $(ECO_DIR)/6_final.gds

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.odb: $(ECO_BASE_DIR)/6_final.odb eco/eco.tcl flow/route_guides.tcl constraints/tcc_eco_func.sdc $(ROUTE_COMMON)
	@mkdir -p $(ECO_LOGS) $(ECO_DIR)/reports
	BASE_DIR=$(ECO_BASE_DIR) ECO_DIR=$(ECO_DIR) FLOW_THREADS=$(ECO_THREADS) \
	    openroad -exit -no_init eco/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco.log; exit 1; }
	@grep '^eco: ' $(ECO_LOGS)/eco.log
	@cat $(ECO_DIR)/reports/eco_cells.rpt $(ECO_DIR)/reports/eco_ports_before.rpt $(ECO_DIR)/reports/eco_ports_after.rpt

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, so the
# revision has its own.
$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(ROUTE_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	@mkdir -p $(ECO_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.tmp \
	    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	                $(foreach sram,$(SRAM_NAMES),$(ROUTE_VIEWS)/$(sram).lef) \
	    --reference-dir $(ECO_DIR)
	sed "s/layer_map('areaid.analog/layer_map('met1.FILL : 68\/28';'met2.FILL : 69\/28';'met3.FILL : 70\/28';'met4.FILL : 71\/28';'met5.FILL : 72\/28';'areaid.analog/" \
	    $@.tmp > $@
	rm $@.tmp

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def $(ECO_DIR)/klayout.lyt
	@mkdir -p $(ECO_LOGS)
	klayout -zz -rd design_name=tcc -rd in_def=$(ECO_DIR)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAM_NAMES),$(SRAM_GDS_DIR)/$(sram).gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 30 $(ECO_LOGS)/gds.log; exit 1; }
	@if grep -E 'ERROR|WARNING' $(ECO_LOGS)/gds.log; then echo "gds: the stream has errors or warnings"; exit 1; fi
	@echo "gds written: $@"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The same set as the base's, from the revision's database and functional
# constraints. The abstract takes the moved pins from the database.
.PHONY: handoff-eco

handoff-eco: $(addprefix $(ECO_DIR)/handoff/,$(HANDOFF_VIEWS))
	@ls -l $(ECO_DIR)/handoff

$(eval $(call handoff_views,$(ECO_DIR),constraints/tcc_eco_func.sdc))

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Pins on the lower half of the east edge, and the cells added or moved
eco-check: $(ECO_DIR)/6_final.odb
	ECO_ODB=$< BASE_ODB=$(ECO_BASE_DIR)/6_final.odb openroad -exit -no_init eco/eco_check.tcl

# The check must fail on the base, whose bus is on the upper half.
eco-check-fault:
	@mkdir -p $(ECO_LOGS)
	ECO_ODB=$(ECO_BASE_DIR)/6_final.odb BASE_ODB=$(ECO_BASE_DIR)/6_final.odb \
	    openroad -exit -no_init eco/eco_check.tcl > $(ECO_LOGS)/eco_check_fault.log 2>&1; \
	    status=$$?; grep -E '^(ECO CHECK|pin )' $(ECO_LOGS)/eco_check_fault.log | tail -n 5; \
	    if [ $$status -eq 0 ]; then echo "eco-check-fault: the check passed the base"; exit 1; fi; \
	    grep -q '^ECO CHECK FAIL: 67 coded-output pins off the lower half' $(ECO_LOGS)/eco_check_fault.log \
	        || { echo "eco-check-fault: the check failed for another reason"; exit 1; }
	@echo "eco-check-fault: the check fails on the base, as it must"
	ECO_CHECK_FAULT=macro ECO_ODB=$(ECO_DIR)/6_final.odb BASE_ODB=$(ECO_BASE_DIR)/6_final.odb \
	    openroad -exit -no_init eco/eco_check.tcl > $(ECO_LOGS)/eco_check_macro_fault.log 2>&1; \
	    status=$$?; grep -E '^ECO CHECK' $(ECO_LOGS)/eco_check_macro_fault.log | tail -n 3; \
	    if [ $$status -eq 0 ]; then echo "eco-check-fault: the check passed a moved SRAM"; exit 1; fi; \
	    grep -q '^ECO CHECK FAIL: SRAM .* moved or turned' $(ECO_LOGS)/eco_check_macro_fault.log \
	        || { echo "eco-check-fault: the check failed for another reason"; exit 1; }
	@echo "eco-check-fault: the check fails on a moved SRAM, as it must"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# ECO_ONLY names groups or checks, for a partial run while working.
signoff-eco: $(ECO_DIR)/6_final.gds
	signoff run $(ECO_CONFIG) -D eco_dir=$(ECO_DIR) $(if $(ECO_ONLY),--only $(ECO_ONLY)) --out build/signoff/tcc_eco
