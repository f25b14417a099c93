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
buffer_ports -inputs -outputs

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Left to the placer, the registers of clu_data[30:0], their skid entries
# and the front end's pointers went to the east end of the spine with the
# head mux that feeds the framer's frame number, 1.1 mm from their pins. The
# nets from the input buffers took up to 33 antenna diodes each, the read
# pointer's path to the track loop crossed the die twice, and the fifth
# pass's router markers gathered at that spot. Each cluster port's buffer and
# register are therefore placed in the free sites nearest its pin, at the
# west end of the rows, and held there through both global placements. With
# the front end in the west, the placer drew the framer's output registers
# up to 1.3 mm from the east edge, so the coded-output ports get the same
# treatment at the east end of the rows. Their rows are centred on the middle
# of the edge, between the base's pins and the revision's.

# chain_cells bterm: the port's buffer and register, in signal order
proc chain_cells {bterm} {
    set cells {}
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            lappend cells $buffer
            foreach output [$buffer getITerms] {
                if {![$output isOutputSignal]} continue
                set sinks {}
                foreach sink [[$output getNet] getITerms] {
                    if {[$sink isInputSignal]} { lappend sinks [$sink getInst] }
                }
                if {[llength $sinks] == 1} { lappend cells [lindex $sinks 0] }
            }
        }
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set buffer [$iterm getInst]
            foreach input [$buffer getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                foreach driver [[$input getNet] getITerms] {
                    if {[$driver isOutputSignal]} { lappend cells [$driver getInst] }
                }
            }
            lappend cells $buffer
        }
    }
    return $cells
}

# edge_rows side: each row's y, the row, and the occupied spans of its end
# on that side (taps and hard blockages)
proc edge_rows {side} {
    global block dbu die_width
    set reach [expr {150 * $dbu}]
    set edge  [expr {round($die_width * $dbu)}]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        lappend obstacles [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
    }
    set near {}
    foreach box $obstacles {
        if {$side eq "west" ? [$box xMin] <= $reach : [$box xMax] >= $edge - $reach} { lappend near $box }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$side eq "west" ? [$box xMin] > $reach : [$box xMax] < $edge - $reach} continue
        set spans {}
        foreach obstacle $near {
            if {[$obstacle yMin] >= [$box yMax] || [$obstacle yMax] <= [$box yMin]} continue
            lappend spans [list [$obstacle xMin] [$obstacle xMax]]
        }
        lappend rows [list [$box yMin] $row $spans]
    }
    return $rows
}

# free_span entry width side: the free span of that width nearest the row's
# end on that side, as its west x and its distance from that end
proc free_span {entry width side} {
    lassign $entry y row spans
    set site [[$row getSite] getWidth]
    set x0 [[$row getBBox] xMin]
    set x1 [[$row getBBox] xMax]
    if {$side eq "west"} {
        set x $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span west east
            if {$west - $x >= $width} break
            set x [expr {max($x, $x0 + int(ceil(double($east - $x0) / $site)) * $site)}]
        }
        return [list $x [expr {$x - $x0}]]
    }
    set x [expr {$x0 + ($x1 - $x0 - $width) / $site * $site}]
    foreach span [lsort -integer -decreasing -index 1 $spans] {
        lassign $span west east
        if {$x >= $east} break
        set x [expr {min($x, $x0 + ($west - $x0 - $width) / $site * $site)}]
    }
    return [list $x [expr {$x1 - $x - $width}]]
}

# hold_ports pattern side offset: place the chains of the matching ports in
# the rows nearest their pins, moved by offset, and hold them
proc hold_ports {pattern side offset} {
    global block
    set rows [edge_rows $side]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend ports [list [expr {([$box yMin] + [$box yMax]) / 2 + $offset}] $bterm]
        }
    }
    set held {}
    foreach port [lsort -integer -index 0 $ports] {
        lassign $port target bterm
        set cells [chain_cells $bterm]
        if {([$bterm getIoType] eq "INPUT") != ($side eq "west")} { set cells [lreverse $cells] }
        set width 0
        foreach cell $cells { incr width [[$cell getMaster] getWidth] }
        set best ""
        set index 0
        foreach entry $rows {
            lassign [free_span $entry $width $side] x distance
            set cost [expr {abs([lindex $entry 0] - $target) + $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $index] }
            incr index
        }
        lassign $best cost x index
        lassign [lindex $rows $index] y row spans
        foreach cell $cells {
            set cell_width [[$cell getMaster] getWidth]
            $cell setOrient [$row getOrient]
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            lappend spans [list $x [expr {$x + $cell_width}]]
            lappend held $cell
            set x [expr {$x + $cell_width}]
        }
        lset rows $index [list $y $row $spans]
    }
    puts "port cells held on the $side side: [llength $held] for [llength $ports] ports"
    return $held
}

set east_pins_y {}
foreach bterm [$block getBTerms] {
    if {[string match cod_* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend east_pins_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set east_offset [expr {round($die_height * $dbu / 2) - ([tcl::mathfunc::min {*}$east_pins_y] + [tcl::mathfunc::max {*}$east_pins_y]) / 2}]
set held [concat [hold_ports clu_* west 0] [hold_ports cod_* east $east_offset]]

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

# The spine's corner below the east end of the north row drew the router's
# markers on two passes whatever lay there: 636 of the third pass's 2,038 on
# the frame control, and 1,111 of the eighth pass's 3,454 on lane 0's coder,
# in x 1,830 to 1,920 um, y 640 to 709 um. On the fourth to seventh passes the
# frame control's blockage covered the spot and no markers gathered there.
# The corner gets a blockage of its own at half density, 240 um west and 60
# um east of the macro's east edge and 105 um down from its south edge, as
# tried on the third pass. Where the two overlap, the frame control's stops
# below the corner's, since overlapping blockages add.
set corner_macro ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $die_height * $dbu / 2} continue
    if {$corner_macro eq "" || [$box xMax] > [[$corner_macro getBBox] xMax]} { set corner_macro $inst }
}
set box [$corner_macro getBBox]
set corner_region [list [expr {[$box xMax] / double($dbu) - 240}] [expr {[$box yMin] / double($dbu) - 105}] \
                        [expr {[$box xMax] / double($dbu) + 60}]  [expr {[$box yMin] / double($dbu)}]]
lassign $spread_region spread_x0 spread_y0 spread_x1 spread_y1
lassign $corner_region corner_x0 corner_y0 corner_x1 corner_y1
if {$spread_x0 < $corner_x1 && $corner_x0 < $spread_x1 && $spread_y0 < $corner_y1 && $corner_y0 < $spread_y1} {
    lset spread_region 3 [expr {min($spread_y1, $corner_y0)}]
}
if {[lindex $spread_region 3] - $spread_y0 > 10} {
    create_blockage -region $spread_region -max_density 50
    puts [format "blockage frame control %.2f %.2f %.2f %.2f at 50%%" {*}$spread_region]
}
create_blockage -region $corner_region -max_density 50
puts [format "blockage spine corner %.2f %.2f %.2f %.2f at 50%%" {*}$corner_region]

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

foreach cell $held { $cell setPlacementStatus PLACED }

# Supplies of the cells added since the power grid
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

finish_stage 3_1_global
