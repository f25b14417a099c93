# ---------------------------------------------------------------------------
# route.mk    clock tree, routing, fill and final views
# ---------------------------------------------------------------------------

FLOW_DIR      ?= build/flow
FLOW_THREADS  ?= 8
ROUTE_LOGS    := $(FLOW_DIR)/logs
ROUTE_OPENROAD = FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) openroad -exit -no_init
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
ROUTE_VIEWS   := build/flow/views
SRAM_NAMES    := sky130_sram_2kbyte_1rw1r_32x512_8 \
                 sky130_sram_1kbyte_1rw1r_32x256_8 \
                 sky130_sram_1kbyte_1rw1r_8x1024_8

.PHONY: cts route final gds

cts:   $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_2_route.odb
final: $(FLOW_DIR)/6_final.odb
gds:   $(FLOW_DIR)/6_final.gds

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Each stage reads the database of the one before, so make restarts from the
# stage whose script or input changed.
define route_stage
	@mkdir -p $(ROUTE_LOGS) $(FLOW_DIR)/reports
	$(ROUTE_OPENROAD) flow/$(1).tcl > $(ROUTE_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ROUTE_LOGS)/$(1).log; exit 1; }
	@echo "stage $(1) done"
endef

ROUTE_COMMON := flow/open.tcl flow/cts_clock.tcl flow/route_report.tcl flow/slew_repair.tcl constraints/tcc_flow.sdc

$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl $(ROUTE_COMMON)
	$(call route_stage,cts)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_1_tree.odb flow/cts_repair.tcl $(ROUTE_COMMON)
	$(call route_stage,cts_repair)

$(FLOW_DIR)/5_1_groute.odb: $(FLOW_DIR)/4_cts.odb flow/groute.tcl $(ROUTE_COMMON)
	$(call route_stage,groute)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_groute.odb flow/droute.tcl $(ROUTE_COMMON)
	$(call route_stage,droute)

$(FLOW_DIR)/5_3_repair.odb: $(FLOW_DIR)/5_2_route.odb flow/route_repair.tcl $(ROUTE_COMMON)
	$(call route_stage,route_repair)

$(FLOW_DIR)/5_4_fill.odb: $(FLOW_DIR)/5_3_repair.odb flow/fill.tcl flow/open.tcl
	$(call route_stage,fill)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.sdc: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_4_fill.odb flow/final.tcl $(ROUTE_COMMON)
	$(call route_stage,final)
	@cat $(FLOW_DIR)/reports/6_final_summary.rpt $(FLOW_DIR)/reports/6_final_clock.rpt

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The technology file lists its LEFs relative to the DEF's folder, since
# KLayout finds them from there. A DEF streamed against LEF paths that miss
# loses its signal vias with warnings only. The platform's file leaves fill
# shapes on no layer, so they are mapped to the kit's fill datatype.
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(ROUTE_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.tmp \
	    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	                $(foreach sram,$(SRAM_NAMES),$(ROUTE_VIEWS)/$(sram).lef) \
	    --reference-dir $(FLOW_DIR)
	sed "s/layer_map('areaid.analog/layer_map('met1.FILL : 68\/28';'met2.FILL : 69\/28';'met3.FILL : 70\/28';'met4.FILL : 71\/28';'met5.FILL : 72\/28';'areaid.analog/" \
	    $@.tmp > $@
	rm $@.tmp

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/klayout.lyt
	klayout -zz -rd design_name=tcc -rd in_def=$(FLOW_DIR)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAM_NAMES),$(SRAM_GDS_DIR)/$(sram).gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ROUTE_LOGS)/gds.log 2>&1 || { tail -n 30 $(ROUTE_LOGS)/gds.log; exit 1; }
	@if grep -E 'ERROR|WARNING' $(ROUTE_LOGS)/gds.log; then echo "gds: the stream has errors or warnings"; exit 1; fi
	klayout -b -r flow/route_image.py -rd def_file=$(FLOW_DIR)/6_final.def \
	    -rd png_file=$(FLOW_DIR)/6_final.png > $(ROUTE_LOGS)/final_image.log 2>&1
	@echo "gds written: $@"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Abstract LEF, a timing view of each corner, netlist, parasitics,
# constraints and GDS, in one folder for integration.
.PHONY: handoff

handoff: $(FLOW_DIR)/handoff/tcc_ss_100C_1v60.lib $(FLOW_DIR)/handoff/tcc_ff_n40C_1v95.lib $(FLOW_DIR)/6_final.gds
	cp $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/handoff/tcc.gds
	@ls $(FLOW_DIR)/handoff

$(FLOW_DIR)/handoff/tcc_%.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl
	VIEW_CORNER=$* $(ROUTE_OPENROAD) flow/views.tcl > $(ROUTE_LOGS)/views_$*.log 2>&1 \
	    || { tail -n 30 $(ROUTE_LOGS)/views_$*.log; exit 1; }
