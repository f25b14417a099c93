# ---------------------------------------------------------------------------
# checks.mk    reset four-state and scan shift checks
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
