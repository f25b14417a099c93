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

# The frame control is a small unit whose nets reach every other one, and the
# placer packs it into a band about 24 um high below the error table. The
# tree's leaves, repair buffers and antenna diodes then filled that spot to
# 98%, and 636 of the third pass's 2,038 last router markers lay in it. A
# blockage at half density over the unit's place, 40 um wider on each side,
# spreads it in the second placement.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string first u_frame_control/ [$inst getName]] != 0} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low  [expr {int(0.1 * ([llength $xs] - 1))}]
set high [expr {int(0.9 * ([llength $xs] - 1))}]
set spread_region [list [expr {[lindex $xs $low] - 40}] [expr {[lindex $ys $low] - 40}] \
                        [expr {[lindex $xs $high] + 40}] [expr {[lindex $ys $high] + 40}]]
create_blockage -region $spread_region -max_density 50
puts [format "blockage frame control %.2f %.2f %.2f %.2f at 50%%" {*}$spread_region]

buffer_ports -inputs -outputs

# Timing-driven placement kept 18% of cell area in the resizer's changes
# (76,000 um2) and left 4.9 m of global route against 3.9 m without it, so
# placement goes by wire length and timing is repaired afterwards.
global_placement -density 0.60

# The detailed placer takes a partial blockage as a hard one and cannot
# legalize the taps inside it, so the frame control's goes now.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Supplies of the cells added since the power grid
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

finish_stage 3_1_global
