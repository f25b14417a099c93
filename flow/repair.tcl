# ---------------------------------------------------------------------------
# repair.tcl    slew, capacitance and fanout repair
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/3_1_global.odb

estimate_parasitics -placement
repair_design -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_iterations 300

# Supplies of the cells added since the power grid
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

finish_stage 3_2_repair
