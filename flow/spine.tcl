# ---------------------------------------------------------------------------
# spine.tcl    cell area figures of the spine and the core
# ---------------------------------------------------------------------------

# Sourced by the reports and the floorplan check. The spine is all of the core
# except the macro columns, which reach from each macro to its die edge and
# take half of each channel beside it. Densities count cells, taps included,
# against the row area left after the rows were cut around the macros.

# area_figures bin_um: dict of cell_area, tap_area, macro_area, core_area,
#   utilization (cells without taps over the core less the macros),
#   spine_density, spine_peak (densest bin), spine_bins
proc area_figures {{bin_um 20.0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set bin   [expr {round($bin_um * $dbu)}]
    set columns [expr {([$die xMax] + $bin - 1) / $bin}]
    set rows_of_bins [expr {([$die yMax] + $bin - 1) / $bin}]
    set half_height [expr {[$die yMax] / 2}]
    set half_channel [expr {round(15.0 * $dbu)}]

    set macro_area 0.0
    set cell_area  0.0
    set tap_area   0.0
    set columns_out {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            if {[$box yMin] > $half_height} {
                lappend columns_out [list [expr {[$box xMin] - $half_channel}] [$box yMin] \
                                          [expr {[$box xMax] + $half_channel}] [$die yMax]]
            } else {
                lappend columns_out [list [expr {[$box xMin] - $half_channel}] 0 \
                                          [expr {[$box xMax] + $half_channel}] [$box yMax]]
            }
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
        if {![$inst isPlaced]} continue
        set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
        dict incr used $key [expr {round($area * 1000)}]
    }

    # row area by bin
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
        for {set x [expr {[$box xMin] / $bin}]} {$x * $bin < [$box xMax]} {incr x} {
            set from [expr {max([$box xMin], $x * $bin)}]
            set to   [expr {min([$box xMax], ($x + 1) * $bin)}]
            dict incr free $x,$y [expr {round(double($to - $from) * ([$box yMax] - [$box yMin]) / $dbu / $dbu * 1000)}]
        }
    }

    set spine_used 0
    set spine_free 0
    set densities {}
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows_of_bins} {incr y} {
            set cx [expr {$x * $bin + $bin / 2}]
            set cy [expr {$y * $bin + $bin / 2}]
            set spine 1
            foreach rect $columns_out {
                lassign $rect x0 y0 x1 y1
                if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} { set spine 0; break }
            }
            if {!$spine || ![dict exists $free $x,$y]} continue
            set bin_free [dict get $free $x,$y]
            set bin_used [expr {[dict exists $used $x,$y] ? [dict get $used $x,$y] : 0}]
            incr spine_used $bin_used
            incr spine_free $bin_free
            if {$bin_free > 0.5 * $bin_um * $bin_um * 1000} {
                lappend densities [expr {double($bin_used) / $bin_free}]
            }
        }
    }

    set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
    set densities [lsort -real $densities]
    return [dict create \
        cell_area     $cell_area \
        tap_area      $tap_area \
        macro_area    $macro_area \
        core_area     $core_area \
        utilization   [expr {$cell_area / ($core_area - $macro_area)}] \
        spine_density [expr {$spine_free ? double($spine_used) / $spine_free : 0.0}] \
        spine_p95     [expr {[llength $densities] ? [lindex $densities [expr {int(0.95 * [llength $densities])}]] : 0.0}] \
        spine_peak    [expr {[llength $densities] ? [lindex $densities end] : 0.0}] \
        spine_area    [expr {$spine_free / 1000.0}]]
}
