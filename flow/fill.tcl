# ---------------------------------------------------------------------------
# fill.tcl    filler cells in the routed rows
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/5_3_late3.odb

# Plain filler only: decap cells went in before detailed routing, and put in
# now they could break the spacing to routed wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
                  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

finish_stage 5_4_fill
