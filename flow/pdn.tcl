# ---------------------------------------------------------------------------
# pdn.tcl    power grid
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/2_4_taps.odb

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cells and top straps
# ---------------------------------------------------------------------------

# met1 rails under the rows, met4 straps over the cell areas, and met5 straps
# across the whole die. The met5 straps are the block's supply pins, fed at
# both ends from the ring around it.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# The met5 straps cross the SRAMs' met4 supply pins.
define_pdn_grid -name sram -macro -cells {sky130_sram_*} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

finish_stage 2_floorplan
