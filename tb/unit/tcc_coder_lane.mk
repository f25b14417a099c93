# ---------------------------------------------------------------------------
# tcc_coder_lane.mk    coder lane unit testbench
# ---------------------------------------------------------------------------

PYTHON    ?= python3
VERILATOR ?= verilator

LANE_BUILD = build/coder_lane
LANE_BENCH = $(LANE_BUILD)/obj/Vtcc_coder_lane_tb
LANE_SOURCES = tb/unit/tcc_coder_lane_tb.sv \
               tb/unit/tcc_coder_lane_cells.v \
               rtl/tcc_coder_lane.v \
               rtl/tcc_range_table.v \
               rtl/tcc_sram_1024x8.v \
               rtl/tcc_clock_gate.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v

LANE_RUNS = "+case=random" \
            "+case=random +seed=2 +gap=0 +stall=0" \
            "+case=random +seed=3 +gap=0 +stall=99" \
            "+case=random +seed=4 +gap=60 +stall=10" \
            "+case=random +seed=6 +reset_at=700" \
            "+case=contexts" \
            "+case=contexts +seed=5 +gap=0 +stall=0"

.PHONY: lane-cases lane-bench

lane-cases:
	$(PYTHON) tb/unit/tcc_coder_lane_cases.py

$(LANE_BENCH): $(LANE_SOURCES)
	@mkdir -p $(LANE_BUILD)/obj
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tcc_coder_lane_tb -Mdir $(LANE_BUILD)/obj $(LANE_SOURCES)

# The SRAM model reports every access, so each run keeps its log.
lane-bench: $(LANE_BENCH)
	@set -e; index=0; for run in $(LANE_RUNS); do \
	  index=$$((index + 1)); \
	  $(LANE_BENCH) $$run > $(LANE_BUILD)/run$$index.log 2>&1 || true; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $(LANE_BUILD)/run$$index.log | tail -1); \
	  echo "$$run: $${result:-no verdict}"; \
	  test "$$result" = "BENCH PASS"; \
	done
