# ---------------------------------------------------------------------------
# tcc_func.sdc    functional mode constraints
# ---------------------------------------------------------------------------

# Functional mode holds the scan enable low, which selects the data input of
# every scan flop and the functional enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tcc_flow.sdc]
