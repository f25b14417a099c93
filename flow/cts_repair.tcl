# ---------------------------------------------------------------------------
# cts_repair.tcl    timing repair on the built clock tree
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
source flow/route_report.tcl
source flow/slew_repair.tcl
open_stage $flow_dir/4_1_tree.odb

# A tie cell beside some cells breaks the n-well rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Constraints on the tree
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree in place. The estimate
# leaves out the nets of an ideal clock, so the clocks propagate first, and
# it is made again after the constraints, whose port loads it must see.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/tcc_flow.sdc
estimate_parasitics -placement
stage_summary 4_1_tree

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# One tie cell drove the write masks of all three track stores, 0.44 pF
# across the die, so each load gets a tie cell of its own.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
estimate_parasitics -placement

repair_design
repair_load_slew $flow_dir/reports/4_cts_slew.rpt
repair_timing -setup -repair_tns 100 -max_iterations 300
repair_timing -hold -hold_margin 0.05
repair_load_slew $flow_dir/reports/4_cts_slew.rpt

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/4_cts_electrical.rpt
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $flow_dir/reports/4_cts_setup_ss.rpt
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 5 -digits 3 > $flow_dir/reports/4_cts_hold_ff.rpt
stage_summary 4_cts

finish_stage 4_cts
