# ---------------------------------------------------------------------------
# taps.tcl    well taps
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/2_3_pins.odb

# Every cell must lie within 15 um of a tap along both wells.
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 \
    -halo_width_x 5 -halo_width_y 5

finish_stage 2_4_taps
