# ---------------------------------------------------------------------------
# global.tcl    channel blockages, global placement, scan chains
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/2_floorplan.odb
file mkdir $flow_dir/reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set die_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Channel blockages
# ---------------------------------------------------------------------------

# The placer would fill the narrow channels between SRAMs, whose nets then
# all leave through the channel mouth. A soft blockage over each channel under
# 60 um, from the spine to the die edge, keeps global placement out, and
# leaves it to repair buffers and to the wires of the SRAMs' side pins.
foreach side {north south} {
    set row {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set north [expr {[$box yMin] > $die_height * $dbu / 2}]
        if {($side eq "north") == $north} { lappend row [list [$box xMin] $box] }
    }
    set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
    set west_x 0
    set west_box ""
    foreach box [concat $row [list ""]] {
        set east_x [expr {$box eq "" ? round($die_width * $dbu) : [$box xMin]}]
        set width [expr {double($east_x - $west_x) / $dbu}]
        if {$width > 0 && $width < 60} {
            set spine_edges {}
            foreach neighbour [list $west_box $box] {
                if {$neighbour eq ""} continue
                lappend spine_edges [expr {$side eq "north" ? [$neighbour yMin] : [$neighbour yMax]}]
            }
            if {$side eq "north"} {
                set y0 [tcl::mathfunc::min {*}$spine_edges]
                set y1 [expr {round($die_height * $dbu)}]
            } else {
                set y0 0
                set y1 [tcl::mathfunc::max {*}$spine_edges]
            }
            set region [lmap value [list $west_x $y0 $east_x $y1] { expr {double($value) / $dbu} }]
            create_blockage -soft -region $region
            puts [format "blockage %s channel %.2f %.2f %.2f %.2f" $side {*}$region]
        }
        if {$box ne ""} {
            set west_x [$box xMax]
            set west_box $box
        }
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Synthesis buffers go, and the placer and repair buffer afresh.
remove_buffers

# A first placement without timing gives the flops the places that the scan
# chains are stitched by.
global_placement -skip_io -density 0.60
source flow/scan_stitch.tcl

buffer_ports -inputs -outputs

# Timing-driven placement kept 18% of cell area in the resizer's changes
# (76,000 um2) and left 4.9 m of global route against 3.9 m without it, so
# placement goes by wire length and timing is repaired afterwards.
global_placement -density 0.60

# Supplies of the cells added since the power grid
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

finish_stage 3_1_global
