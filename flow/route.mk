# ---------------------------------------------------------------------------
# route.mk    clock tree, routing, fill and final views
# ---------------------------------------------------------------------------

FLOW_DIR      ?= build/flow
FLOW_THREADS  ?= 8
ROUTE_THREADS ?= 12
ROUTE_LOGS    := $(FLOW_DIR)/logs
ROUTE_OPENROAD = FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(ROUTE_THREADS) openroad -exit -no_init
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
ROUTE_VIEWS   := build/flow/views
SRAM_NAMES    := sky130_sram_2kbyte_1rw1r_32x512_8 \
                 sky130_sram_1kbyte_1rw1r_32x256_8 \
                 sky130_sram_1kbyte_1rw1r_8x1024_8

.PHONY: cts route fix final gds

cts:   $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_2_route.odb
fix:   $(FLOW_DIR)/5_3_fix.odb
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

$(FLOW_DIR)/5_1_groute.odb: $(FLOW_DIR)/4_cts.odb flow/groute.tcl flow/route_guides.tcl $(ROUTE_COMMON)
	$(call route_stage,groute)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_groute.odb flow/droute.tcl $(ROUTE_COMMON)
	$(call route_stage,droute)

# The hold repair reads the routed database's parasitics, extracted in a
# session of its own, and the repaired database is extracted again for its
# reports.
$(FLOW_DIR)/5_2_route_ss_100C_1v60.spef: $(FLOW_DIR)/5_2_route.odb flow/extract.tcl $(ROUTE_COMMON)
	@mkdir -p $(ROUTE_LOGS) $(FLOW_DIR)/reports
	EXTRACT_STAGE=5_2_route $(ROUTE_OPENROAD) flow/extract.tcl > $(ROUTE_LOGS)/extract_5_2_route.log 2>&1 \
	    || { tail -n 30 $(ROUTE_LOGS)/extract_5_2_route.log; exit 1; }

$(FLOW_DIR)/5_3_fix.odb: $(FLOW_DIR)/5_2_route_ss_100C_1v60.spef flow/route_fix.tcl flow/route_guides.tcl $(ROUTE_COMMON)
	$(call route_stage,route_fix)
	EXTRACT_STAGE=5_3_fix $(ROUTE_OPENROAD) flow/extract.tcl > $(ROUTE_LOGS)/extract_5_3_fix.log 2>&1 \
	    || { tail -n 30 $(ROUTE_LOGS)/extract_5_3_fix.log; exit 1; }
	@cat $(FLOW_DIR)/reports/5_3_fix_extracted_summary.rpt

$(FLOW_DIR)/5_3_antennas.odb: $(FLOW_DIR)/5_3_fix.odb flow/route_antennas.tcl $(ROUTE_COMMON)
	$(call route_stage,route_antennas)
	EXTRACT_STAGE=5_3_antennas $(ROUTE_OPENROAD) flow/extract.tcl > $(ROUTE_LOGS)/extract_5_3_antennas.log 2>&1 \
	    || { tail -n 30 $(ROUTE_LOGS)/extract_5_3_antennas.log; exit 1; }
	@cat $(FLOW_DIR)/reports/5_3_antennas_extracted_summary.rpt

# The clock balance reads the antenna stage's extracted parasitics, and the
# late repair the balance's.
$(FLOW_DIR)/5_3_balance.odb: $(FLOW_DIR)/5_3_antennas.odb flow/clock_balance.tcl $(ROUTE_COMMON)
	$(call route_stage,clock_balance)
	@grep '^clock_balance: ' $(ROUTE_LOGS)/clock_balance.log
	EXTRACT_STAGE=5_3_balance $(ROUTE_OPENROAD) flow/extract.tcl > $(ROUTE_LOGS)/extract_5_3_balance.log 2>&1 \
	    || { tail -n 30 $(ROUTE_LOGS)/extract_5_3_balance.log; exit 1; }

# The late repair runs three times, each on the extracted wires of the
# stage before it. The later rounds also buffer SRAM outputs over 26 fF,
# 94% of their 27.56 fF limit.
define late_round
$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(1).odb flow/late_repair.tcl $(ROUTE_COMMON)
	@mkdir -p $(ROUTE_LOGS) $(FLOW_DIR)/reports
	LATE_INPUT=$(1) LATE_OUTPUT=$(2) $(3) $(ROUTE_OPENROAD) flow/late_repair.tcl > $(ROUTE_LOGS)/$(2).log 2>&1 \
	    || { tail -n 30 $(ROUTE_LOGS)/$(2).log; exit 1; }
	@grep -E '^late_repair: (electrical|antenna|pass)' $(ROUTE_LOGS)/$(2).log
	EXTRACT_STAGE=$(2) $(ROUTE_OPENROAD) flow/extract.tcl > $(ROUTE_LOGS)/extract_$(2).log 2>&1 \
	    || { tail -n 30 $(ROUTE_LOGS)/extract_$(2).log; exit 1; }
	@cat $(FLOW_DIR)/reports/$(2)_extracted_summary.rpt
endef
$(eval $(call late_round,5_3_balance,5_3_late))
$(eval $(call late_round,5_3_late,5_3_late2,LATE_SRAM_GOAL=0.026))
$(eval $(call late_round,5_3_late2,5_3_late3,LATE_SRAM_GOAL=0.026))

$(FLOW_DIR)/5_4_fill.odb: $(FLOW_DIR)/5_3_late3.odb flow/fill.tcl flow/open.tcl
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

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_VIEWS   := tcc.gds tcc.lef tcc.v tcc_func.sdc tcc_shift.sdc \
                   $(foreach corner,$(HANDOFF_CORNERS),tcc_$(corner).lib tcc_$(corner).spef)

# view_session kind, database folder, variables: one OpenROAD session of
# flow/views.tcl, whose output must exist and hold data
define view_session
	@mkdir -p $(2)/logs $(2)/handoff
	@rm -f $@
	$(3) VIEW_KIND=$(1) VIEW_DB=$(2)/6_final.odb VIEW_DIR=$(2)/handoff VIEW_LOGS=$(2)/logs \
	    FLOW_THREADS=$(FLOW_THREADS) openroad -exit -no_init flow/views.tcl > $(2)/logs/views_$(notdir $@).log 2>&1 \
	    || { tail -n 30 $(2)/logs/views_$(notdir $@).log; exit 1; }
	@test -s $@ || { echo "views: $@ is missing or empty"; exit 1; }
endef

# handoff_views database folder, functional SDC: the rules of one revision's
# abstract, timing views, netlist, parasitics, constraints and GDS, written
# into its handoff folder
define handoff_views
$(1)/handoff/tcc.gds: $(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/handoff/tcc.v: $(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/handoff/tcc.lef: $(1)/6_final.odb flow/views.tcl
	$$(call view_session,abstract,$(1))

$(1)/handoff/tcc_%.spef: $(1)/6_final.odb flow/views.tcl
	$$(call view_session,parasitics,$(1),VIEW_CORNER=$$*)

$(1)/handoff/tcc_func.sdc: $(2) constraints/tcc_func.sdc constraints/tcc_flow.sdc /opt/signoff/sdc.tcl
$(1)/handoff/tcc_shift.sdc: constraints/tcc_shift.sdc /opt/signoff/sdc.tcl
$(1)/handoff/tcc_func.sdc $(1)/handoff/tcc_shift.sdc: \
    $(1)/6_final.odb flow/views.tcl $(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/tcc_$(corner).spef)
	$$(call view_session,constraints,$(1),VIEW_MODE=$$(patsubst tcc_%.sdc,%,$$(@F)) \
	    VIEW_SDC=$$(if $$(filter tcc_func.sdc,$$(@F)),$(2),constraints/tcc_shift.sdc))

$(1)/handoff/tcc_%.lib: $(1)/6_final.odb $(1)/handoff/tcc_%.spef $(1)/handoff/tcc_func.sdc flow/views.tcl
	$$(call view_session,timing,$(1),VIEW_CORNER=$$*)
endef

# Each revision writes its own set. The base's is built by make handoff, and
# the revision's by make handoff-eco.
.PHONY: handoff

handoff: $(addprefix $(FLOW_DIR)/handoff/,$(HANDOFF_VIEWS))
	@ls -l $(FLOW_DIR)/handoff

$(eval $(call handoff_views,$(FLOW_DIR),constraints/tcc_func.sdc))
