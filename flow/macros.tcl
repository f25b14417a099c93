# ---------------------------------------------------------------------------
# macros.tcl    SRAM rows north and south of the spine
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Macros by role
# ---------------------------------------------------------------------------

# instances of one SRAM in index order
proc sram_instances {master count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    if {[llength $found] != $count} {
        utl::error FLW 111 "expected $count instances of $master, found [llength $found]"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

set track_stores [sram_instances sky130_sram_2kbyte_1rw1r_32x512_8 3]
set error_table  [sram_instances sky130_sram_1kbyte_1rw1r_32x256_8 1]
set lanes        [sram_instances sky130_sram_1kbyte_1rw1r_8x1024_8 3]

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------

# Each row lists {instance orientation channel-to-the-west}, west to east.
# At three lanes the core is 2,247 um wide, too narrow for the track store,
# the error table and two lanes in one row, so the north row holds two track
# stores and the error table and the south row the third track store and
# the three lanes. North macros are mirrored about the x axis so that the
# read port (port 1) faces the spine, except the error table, which reads
# and writes on port 0. The north row ends short, which leaves its east end
# free for the register port and its pins. Each macro stands at least 10 um
# off its die edge, a strip that holds the far side's write bus and
# tie-offs. At 20 um the spine was 211 um high and the global route
# overflowed after the clock tree; 10 um gives it 232 um.
set edge_clearance 10.0
set channel        30.0
set least_channel  20.0
set halo           5.0
set site_width     0.46

set north_row [list \
    [list [lindex $track_stores 0] MX $channel] \
    [list [lindex $track_stores 1] MX $channel] \
    [list $error_table             R0 $channel]]

# The south row shares its spare width among its five channels.
set south_macros [list [lindex $track_stores 2] [lindex $lanes 0] [lindex $lanes 1] [lindex $lanes 2]]
set south_width 0.0
foreach inst $south_macros {
    set south_width [expr {$south_width + double([[$inst getMaster] getWidth]) / $dbu}]
}
set south_channel [expr {floor(($die_width - $south_width) / 5.0 / $site_width) * $site_width}]
if {$south_channel < $least_channel} {
    utl::error FLW 112 [format "south row channels %.2f um, under %.0f um" $south_channel $least_channel]
}
set south_row {}
foreach inst $south_macros {
    lappend south_row [list $inst R0 $south_channel]
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Top edges sit 0.8 um above a multiple of 6.9 um, where the SRAM pins meet
# the routing grid. West edges sit on the site grid.
proc top_edge_on_grid {y direction} {
    set k [expr {$direction eq "down" ? floor(($y - 0.8) / 6.9) : ceil(($y - 0.8) / 6.9)}]
    return [expr {6.9 * $k + 0.8}]
}

proc place_row {row side} {
    global dbu die_height edge_clearance site_width
    set x 0.0
    foreach entry $row {
        lassign $entry inst orient gap
        set master [$inst getMaster]
        set width  [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set x [expr {ceil(($x + $gap) / $site_width) * $site_width}]
        if {$side eq "north"} {
            set top [top_edge_on_grid [expr {$die_height - $edge_clearance}] down]
        } else {
            set top [top_edge_on_grid [expr {$edge_clearance + $height}] up]
        }
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round(($top - $height) * $dbu)}]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
    }
    return $x
}

set north_end [place_row $north_row north]
set south_end [place_row $south_row south]
if {$south_end > $die_width - $least_channel} {
    utl::error FLW 113 [format "south row ends %.2f um from the east edge" [expr {$die_width - $south_end}]]
}

# ---------------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------------

# Rows are cut around every macro, and no row shorter than the tap spacing
# is left, because it would get no tap.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# ---------------------------------------------------------------------------
# Edge strips
# ---------------------------------------------------------------------------

# The strip between each row of macros and its die edge carries the SRAMs'
# far-side buses. Cells placed there pulled their logic out of the spine, and
# its nets then crossed the SRAMs in global routing, so the strip has no rows.
proc remove_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set least [expr {14 * [$block getDbUnitsPerMicron]}]
    set removed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site    [$row getSite]
        set orient  [$row getOrient]
        set name    [$row getName]
        set pitch   [$row getSpacing]
        set start   [$box xMin]
        set end     [$box xMax]
        set y       [$box yMin]
        odb::dbRow_destroy $row
        incr removed
        set west_sites [expr {($x0 - $start) / $pitch}]
        if {$west_sites * $pitch >= $least} {
            odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $pitch
        }
        set east_start [expr {$start + (($x1 - $start + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {($end - $east_start) / $pitch}]
        if {$east_sites * $pitch >= $least} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
        }
    }
    return $removed
}

foreach side {north south} {
    set boxes {}
    foreach inst [concat $track_stores $error_table $lanes] {
        set box [$inst getBBox]
        if {([$box yMin] > [$die yMax] / 2) == ($side eq "north")} { lappend boxes $box }
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    if {$side eq "north"} {
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMax }]]
        set y1 [$die yMax]
    } else {
        set y0 [$die yMin]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMin }]]
    }
    set removed [remove_rows $x0 $y0 $x1 $y1]
    puts [format "edge strip %s: %d rows cut over %.2f um" $side $removed [expr {double($y1 - $y0) / $dbu}]]
}

# Global placement ignores rows, so hard blockages keep it out of the halos.
foreach inst [concat $track_stores $error_table $lanes] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max(0.0, double([$box xMin]) / $dbu - $halo)}] \
        [expr {max(0.0, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($die_width, double([$box xMax]) / $dbu + $halo)}] \
        [expr {min($die_height, double([$box yMax]) / $dbu + $halo)}]]
}

foreach inst [concat $track_stores $error_table $lanes] {
    set box [$inst getBBox]
    puts [format "macro %-48s %s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts [format "macros: north row ends %.2f um, south row %.2f um from the east edge" \
    [expr {$die_width - $north_end}] [expr {$die_width - $south_end}]]

finish_stage 2_2_macros
