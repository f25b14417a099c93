# ---------------------------------------------------------------------------
# checks.mk    reset four-state, scan shift and clock checks
# ---------------------------------------------------------------------------

# NETLIST: a gate-level netlist for fourstate, a netlist or database for
# scan-shift. CHAIN_REPORT: the flow's chain report, whose lengths must match.
NETLIST      ?=
CHAIN_REPORT ?=

.PHONY: fourstate fourstate-fault scan-shift scan-shift-fault

fourstate:
	scripts/fourstate/fourstate.sh $(NETLIST)

fourstate-fault:
	scripts/fourstate/fourstate.sh --fault

scan-shift:
	@test -n "$(NETLIST)" || { echo "SCAN SHIFT FAIL: NETLIST is not set"; exit 1; }
	scripts/scan_shift/scan_shift.sh $(if $(CHAIN_REPORT),--report $(CHAIN_REPORT)) $(NETLIST)

scan-shift-fault:
	@test -n "$(NETLIST)" || { echo "SCAN SHIFT FAIL: NETLIST is not set"; exit 1; }
	scripts/scan_shift/scan_shift.sh --fault cut $(if $(CHAIN_REPORT),--report $(CHAIN_REPORT)) $(NETLIST)
	scripts/scan_shift/scan_shift.sh --fault enable $(if $(CHAIN_REPORT),--report $(CHAIN_REPORT)) $(NETLIST)

# ---------------------------------------------------------------------------
# Clock tree and clock gating
# ---------------------------------------------------------------------------

# CLOCK_ODB: a database with a built tree. CLOCK_SPEF_SS, CLOCK_SPEF_FF:
# extracted parasitics of each corner, else estimated. GATING_INPUT: a
# database or gate-level netlist.
CLOCK_ODB     ?= build/flow/6_final.odb
CLOCK_SPEF_SS ?=
CLOCK_SPEF_FF ?=
GATING_INPUT  ?= $(CLOCK_ODB)
CLOCK_CHECKS  := build/clock_checks

.PHONY: clock-tree clock-tree-fault clock-gating clock-gating-fault

clock-tree:
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF_SS=$(CLOCK_SPEF_SS) CLOCK_SPEF_FF=$(CLOCK_SPEF_FF) \
	    scripts/clock_tree/clock_tree.sh

# The check must fail on a copy of CLOCK_ODB with one flop behind eight delay
# cells and one SRAM clock pin left open.
clock-tree-fault:
	mkdir -p $(CLOCK_CHECKS)/fault
	CLOCK_ODB=$(CLOCK_ODB) FAULT_ODB=$(CLOCK_CHECKS)/fault/late_sink.odb \
	    openroad -exit -no_init tests/cases/clock_tree_late_sink/late_sink.tcl > $(CLOCK_CHECKS)/fault/late_sink.log 2>&1 \
	    || { tail -n 20 $(CLOCK_CHECKS)/fault/late_sink.log; echo "clock-tree-fault: no faulty copy of $(CLOCK_ODB)"; exit 1; }
	@grep -E '^(late sink|open SRAM clock): ' $(CLOCK_CHECKS)/fault/late_sink.log
	CLOCK_ODB=$(CLOCK_CHECKS)/fault/late_sink.odb CLOCK_SPEF_SS= CLOCK_SPEF_FF= \
	    scripts/clock_tree/clock_tree.sh > $(CLOCK_CHECKS)/fault/clock_tree.log 2>&1; \
	    status=$$?; log=$(CLOCK_CHECKS)/fault/clock_tree.log; grep -E '^(FAIL|insertion|clock tree:)' $$log; \
	    late=$$(sed -n 's/^late sink: //p' $(CLOCK_CHECKS)/fault/late_sink.log); \
	    open=$$(sed -n 's/^open SRAM clock: //p' $(CLOCK_CHECKS)/fault/late_sink.log); \
	    for item in "ss_100C_1v60 skew" "ff_n40C_1v95 skew" "ss_100C_1v60 arrival" "ff_n40C_1v95 arrival"; do \
	        grep -q "^FAIL $$item" $$log || { echo "clock-tree-fault: $$item passed"; exit 1; }; done; \
	    [ "$$(grep '^insertion' $$log | grep -cF "$$late")" = 2 ] \
	        || { echo "clock-tree-fault: the late flop is not the latest sink at both corners"; exit 1; }; \
	    [ "$$(grep '^FAIL .* arrival' $$log | grep -cF "$$open")" = 2 ] \
	        || { echo "clock-tree-fault: the open SRAM clock pin is not named at both corners"; exit 1; }; \
	    [ $$status -ne 0 ] || { echo "clock-tree-fault: the check exited with status 0"; exit 1; }; \
	    echo "clock-tree-fault: the check failed on the late flop and the open SRAM clock, as it must"

clock-gating:
	mkdir -p $(CLOCK_CHECKS)
	GATING_INPUT=$(GATING_INPUT) openroad -exit -no_init scripts/clock_gating/clock_gating.tcl \
	    > $(CLOCK_CHECKS)/clock_gating.log 2>&1; \
	    status=$$?; log=$(CLOCK_CHECKS)/clock_gating.log; \
	    sed -n '/^\(clock gating of \|FAIL input\)/,$$p' $$log; \
	    grep -q '^clock gating: ' $$log || { tail -n 10 $$log; echo "FAIL clock gating: no verdict, log in $$log"; exit 1; }; \
	    exit $$status

# The count must fail on a netlist whose registers have no clock gate.
clock-gating-fault:
	mkdir -p $(CLOCK_CHECKS)/fault
	GATING_INPUT=tests/cases/clock_gating_no_gates/tcc_no_gates.v openroad -exit -no_init \
	    scripts/clock_gating/clock_gating.tcl > $(CLOCK_CHECKS)/fault/clock_gating.log 2>&1; \
	    status=$$?; log=$(CLOCK_CHECKS)/fault/clock_gating.log; grep -E '^(FAIL|clock gating:)' $$log; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL gates' $$log; then \
	        echo "clock-gating-fault: the count failed on a netlist without gates, as it must"; \
	    else echo "clock-gating-fault: the count passed a netlist without gates"; exit 1; fi
