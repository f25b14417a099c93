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

# The placer would fill the narrow channels between SRAMs, whose mouths then
# overflow in routing. A soft blockage keeps global placement out of the
# mouth of each channel under 60 um, the 50 um next to the spine, and leaves
# the rest of the channel to the registers beside the far-side SRAM pins. The
# free east end of the north row stays open for logic.
set mouth 50.0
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
                set y1 [expr {$y0 + round($mouth * $dbu)}]
            } else {
                set y1 [tcl::mathfunc::max {*}$spine_edges]
                set y0 [expr {$y1 - round($mouth * $dbu)}]
            }
            set region [lmap value [list $west_x $y0 $east_x $y1] { expr {double($value) / $dbu} }]
            create_blockage -soft -region $region
            puts [format "blockage %s channel mouth %.2f %.2f %.2f %.2f" $side {*}$region]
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

# Timing-driven placement keeps the resizer's changes unless told otherwise,
# and CI places without timing to stay within its time.
set placement_args {-density 0.60}
if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
    lappend placement_args -timing_driven
    if {[info exists ::env(GPL_KEEP_RESIZE)] && !$::env(GPL_KEEP_RESIZE)} {
        lappend placement_args -keep_resize_below_overflow 0
    }
}
global_placement {*}$placement_args

# Supplies of the cells added since the power grid
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

finish_stage 3_1_global
