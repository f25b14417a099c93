# ---------------------------------------------------------------------------
# bench.mk    top-level testbench build and runs
# ---------------------------------------------------------------------------

BENCH_DIR     ?= build/bench
BENCH_PERIOD  ?= 12.0
BENCH_TESTS   ?= workload spacing contexts reference markers tables backpressure \
                 registers reset_core reset_axi reset_both state_limit reset_axi_dropped \
                 reset_core_responses
TEST          ?=

BENCH_RTL     := $(wildcard rtl/*.v)
BENCH_MODELS  := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                 tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                 tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
                 tb/models/sky130_fd_sc_hd__sdlclkp_2.v
BENCH_BINARY  := $(BENCH_DIR)/obj/Vtcc_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) tb/tcc_tb.sv | $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	    --top-module tcc_tb -Mdir $(BENCH_DIR)/obj \
	    $(BENCH_RTL) $(BENCH_MODELS) tb/tcc_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# Each run starts from the project root with +period_ns last, as sign-off runs it.
bench: $(BENCH_BINARY)
	@status=0; \
	for test in $(if $(TEST),$(TEST),$(BENCH_TESTS)); do \
	    $(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$test.log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -n 1); \
	    printf '%-14s %s\n' $$test "$${result:-BENCH FAIL (no verdict)}"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

$(BENCH_DIR):
	mkdir -p $@
