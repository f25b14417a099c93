# ---------------------------------------------------------------------------
# detail.tcl    detailed placement
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/3_2_repair.odb

# A tie cell beside some cells breaks the n-well rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells added since the power grid
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

finish_stage 3_place
