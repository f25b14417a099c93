# ---------------------------------------------------------------------------
# route_fix.tcl    electrical and hold repair on the routed database
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
source flow/route_report.tcl
source flow/route_guides.tcl
open_stage $flow_dir/5_2_route.odb
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_dir/reports

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The routed database's parasitics come from flow/extract.tcl, run on it in
# a session of its own, because extraction drops the router's patches.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/tcc_flow.sdc
foreach corner $corners {
    read_spef -corner $corner $flow_dir/5_2_route_$corner.spef
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------

# Some nets reach the detailed route far longer than their estimate, where
# the global route led them round a congested spot or the antenna repair
# added diodes: on the sixth pass an SRAM output carried 0.26 pF against its
# 0.03 pF limit, and 270 pins were over the 1.5 ns slew limit at ss. Every
# net with a pin over its slew or capacitance limit on the extracted wires
# gets a buffer beside its driver that takes over all of its loads. Ports
# are left alone, since each has a buffer of its own.
set electrical_cell sky130_fd_sc_hd__buf_8
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_fix_electrical_before.rpt
set file [open $reports/5_3_fix_electrical_before.rpt]
set faulty [dict create]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    dict set faulty [get_full_name [get_nets -of_objects $pin]] 1
}
close $file
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set index 0
foreach name [dict keys $faulty] {
    set net     [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set iterm [sta::sta_to_db_pin $drivers]
    lassign [$iterm getAvgXY] - x y
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell $electrical_cell -net $net -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name electrical_fix_$index -net_name electrical_fix_net_$index
    puts [format "route_fix: %-60s %3d loads, buffered" $name [llength $loads]]
    incr index
}
puts "route_fix: $index nets over their slew or capacitance limit buffered at their drivers"

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------

# The seventh pass's detailed route left 7 endpoints failing at ss (-0.344
# ns), each behind drivers whose edges the extracted wires had slowed: a
# lane's decode path through a nand3_2 on 0.097 pF (1.47 ns), and a track
# store read through ten repeaters, most of them buf_2, one on 0.103 pF.
# Each driver on a path within the margin whose output slew is over 0.2 ns
# takes the next larger cell of its kind, for up to four rounds, and a
# delay buffer on such a path becomes a plain buffer.
#
# A cell is resized only where the larger cell fits in the free sites beside
# it in its row, since the legalizer, with every other cell locked, moves it
# to the nearest room. On the ninth pass a register resized to sdfxtp_4 went
# 117 um from its place, and its paths fell from -0.090 to -1.393 ns at ss.
# Letting the cells within 10 um of each resized cell move instead shifted
# 194 of them, and the reroutes of their nets left -0.430 ns.
set setup_margin 0.05
set slow_edge    0.2
set resized [dict create]

set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# room_beside inst: free width beside the cell in its row segment, in dbu,
# as {left right}
proc room_beside {inst} {
    global row_cells row_spans
    set box [$inst getBBox]
    set y   [$box yMin]
    set left  [$box xMin]
    set right [$box xMax]
    if {![dict exists $row_spans $y]} { return {0 0} }
    foreach span [dict get $row_spans $y] {
        lassign $span span_left span_right
        if {$span_left <= [$box xMin] && $span_right >= [$box xMax]} {
            set left  $span_left
            set right $span_right
        }
    }
    foreach cell [dict get $row_cells $y] {
        lassign $cell x0 x1
        if {$x0 == [$box xMin] && $x1 == [$box xMax]} continue
        if {$x1 <= [$box xMin] && $x1 > $left} { set left $x1 }
        if {$x0 >= [$box xMax] && $x0 < $right} { set right $x0 }
    }
    return [list [expr {[$box xMin] - $left}] [expr {$right - [$box xMax]}]]
}
for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes ss_100C_1v60 -slack_max $setup_margin \
                   -group_path_count 1000 -endpoint_path_count 1]
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set ref  [get_property $cell ref_name]
            if {[string match *dlclkp* $ref] || [string match *clkbuf* $ref]} continue
            set delay_cell [regexp {^sky130_fd_sc_hd__(clkdlybuf|dlygate|dlymetal)} $ref]
            if {!$delay_cell && [get_property $pin slew_max] < $slow_edge} continue
            if {$delay_cell} {
                set larger sky130_fd_sc_hd__buf_4
            } elseif {[regexp {^(.*_)(\d+)$} $ref -> kind size]} {
                set larger {}
                foreach lib_cell [get_lib_cells -quiet */${kind}*] {
                    if {[regexp "^${kind}(\\d+)\$" [get_name $lib_cell] -> other] && $other > $size} {
                        lappend larger [list $other [get_name $lib_cell]]
                    }
                }
                set larger [lindex [lsort -integer -index 0 $larger] 0 1]
            } else {
                continue
            }
            if {$larger eq ""} continue
            set inst  [sta::sta_to_db_inst $cell]
            set box   [$inst getBBox]
            set extra [expr {[[[ord::get_db] findMaster $larger] getWidth] - [$box getDX]}]
            lassign [room_beside $inst] room_left room_right
            if {$room_left + $room_right < $extra} {
                puts [format "route_fix: %-60s kept, no room for %s" [get_full_name $cell] $larger]
                continue
            }
            set grow_right [expr {min($extra, $room_right)}]
            set cells [dict get $row_cells [$box yMin]]
            set index [lsearch -exact $cells [list [$box xMin] [$box xMax]]]
            set grown [list [expr {[$box xMin] - ($extra - $grow_right)}] [expr {[$box xMax] + $grow_right}]]
            if {$index < 0} { lappend cells $grown } else { lset cells $index $grown }
            dict set row_cells [$box yMin] $cells
            replace_cell $cell $larger
            dict set resized [[sta::sta_to_db_inst $cell] getName] 1
            puts [format "route_fix: %-60s %s to %s" [get_full_name $cell] $ref $larger]
            incr count
        }
    }
    puts "route_fix: setup round $round: [llength $paths] paths within the margin, $count cells resized"
    if {!$count} break
}

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# Every endpoint below the margin at ff gets delay cells in front of it, on
# its own pin only, so no other load of the net is slowed. The margin covers
# the wires of the new cells, which are not in the parasitics read above.
set hold_margin 0.03
set delay_cells {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1}
set paths [find_timing_paths -path_delay min -scenes ff_n40C_1v95 -slack_max $hold_margin \
               -group_path_count 1000 -endpoint_path_count 1]
set index 0
foreach path $paths {
    set pin   [get_property $path endpoint]
    set slack [get_property $path slack]
    set name  [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} { error "route_fix: hold endpoint $name is not a cell pin" }

    # The delay cell stands at its register, and one with more delay is
    # taken when the first would not clear the margin.
    set need  [expr {$hold_margin - $slack}]
    set cell  [lindex $delay_cells [expr {$need > 0.15}]]
    set box   [[$iterm getInst] getBBox]
    set x     [expr {double([$box xMin]) / $dbu}]
    set y     [expr {double([$box yMin]) / $dbu}]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list $x $y] -buffer_name hold_fix_$index -net_name hold_fix_net_$index
    incr index
    puts [format "route_fix: %-60s %7.3f ns  %s" $name $slack $cell]
}

# The new and resized cells, and the nets on both sides of each
set added   {}
set changed {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $resized [$inst getName]]} continue
    lappend added $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend changed [$iterm getNet] }
    }
}
puts "route_fix: [llength $added] cells added or resized, [llength [lsort -unique $changed]] nets changed"

# Only the new and resized cells may move. Every other placed cell is locked while the
# legalizer runs, and placed again afterwards. A resized cell that still
# moves more than 10 um is listed.
set resized_places [dict create]
foreach name [dict keys $resized] {
    dict set resized_places $name [[$block findInst $name] getLocation]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "route_fix: %-14s at (%.2f, %.2f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {name place} $resized_places {
    lassign $place x0 y0
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > 10} { puts [format "route_fix: resized %s moved %.1f um" $name $distance] }
}

# The driver's old wire still reaches the pin that it no longer drives, so
# the wires of every changed net are removed and routed again.
foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion -verbose

# The incremental route leads some changed nets round congested spots. On
# the seventh pass a resized a21oi_4's net took 0.560 pF and 4.1 ns, and 85
# endpoints failed at ss by up to 5.090 ns. Each changed net whose route
# leaves the box of its pins is held to that box for the detailed router,
# except the nets of the electrical buffers: those replace routes that had
# already gone round a congested spot, and held to their boxes they drew
# the most router markers and slowed its rounds to over 26 minutes.
set boxable {}
foreach net [lsort -unique $changed] {
    set electrical 0
    foreach iterm [$net getITerms] {
        if {[string match *electrical_fix_* [[$iterm getInst] getName]]} { set electrical 1 }
    }
    if {!$electrical} { lappend boxable $net }
}
set boxed [box_detours $boxable]
puts "route_fix: [llength $boxed] of [llength $boxable] changed nets held to the box of their pins"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The router goes on from the routed database without starting again. On
# the fourth pass's database, 16 rounds took the markers from 1,496 to 216,
# each round after the first clearing 1 to 32% of them in 1 to 4 minutes on eight threads
# (runs/20_route_fix.rst).
set route_rounds 24
detailed_route -droute_end_iter [expr {$route_rounds - 1}] \
    -output_drc $reports/5_3_fix_drc.rpt -drc_report_iter_step 4 -verbose 1
if {![design_is_routed]} {
    error "route_fix: nets are left unrouted"
}
set file [open $reports/5_3_fix_drc.rpt]
puts "detailed route violations: [regexp -all {violation type} [read $file]]"
close $file
check_antennas -report_file $reports/5_3_fix_antennas.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Timing on the new wires follows from flow/extract.tcl on this stage.
clock_tree_report $reports/5_3_fix_clock.rpt
finish_stage 5_3_fix
