# ---------------------------------------------------------------------------
# eco.tcl    east-bus revision on the routed base
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
source flow/route_report.tcl
source flow/route_guides.tcl

set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/flow"}]
set eco_dir  [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set flow_dir $eco_dir
file mkdir $eco_dir/reports
set reports $eco_dir/reports
set started [clock seconds]

# elapsed minutes, for the log
proc elapsed {step} {
    global started
    puts [format "eco: %-28s %6.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

open_stage $base_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Standard cells of the base, fill, taps and decap aside
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
        if {[string match *__decap_* [$master getName]]} continue
        dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
    }
    return $cells
}
set base_cells [logic_cells]

# ---------------------------------------------------------------------------
# Timing of the base
# ---------------------------------------------------------------------------

# Read with the revision's budgets, so that before and after compare alike
proc port_timing {spef report} {
    global corners
    foreach corner $corners { read_spef -corner $corner $spef }
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc constraints/tcc_eco_func.sdc
    foreach corner $corners { read_spef -corner $corner $spef }
    set out [open $report w]
    foreach {check delay corner} {setup max ss_100C_1v60 hold min ff_n40C_1v95} {
        foreach {bus ports} {cod {cod_*} clu {clu_*}} {
            foreach direction {-from -to} {
                set paths [find_timing_paths -path_delay $delay -scenes $corner $direction [get_ports $ports] \
                               -sort_by_slack -group_path_count 1]
                if {![llength $paths]} { error "eco: no $check path $direction $bus ports" }
                set path [lindex $paths 0]
                puts $out [format "%-6s %-5s %-6s %-14s %8.3f  %s" $check $bus [string range $direction 1 end] \
                               $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    close $out
    puts [exec cat $report]
}
port_timing $base_dir/6_final.spef $reports/eco_ports_before.rpt
elapsed "base timed"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# The bus keeps its order and pitch and moves down the east edge by whole
# tracks, until its top pin stands 5 um below the middle of the edge, as the
# base stands 5 um above it.
set east_ports [get_ports {cod_*}]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set top 0
foreach port $east_ports {
    set bpin [lindex [[$block findBTerm [get_full_name $port]] getBPins] 0]
    set top [expr {max($top, [[$bpin getBBox] yMax])}]
}
set layer [[lindex [[lindex [[$block findBTerm cod_valid] getBPins] 0] getBoxes] 0] getTechLayer]
set track_pitch [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
set shift [expr {$top - ($die_middle - 5 * $dbu)}]
set shift [expr {int(ceil(double($shift) / $track_pitch)) * $track_pitch}]
puts [format "eco: east bus moves down %.2f um on %s" [expr {double($shift) / $dbu}] [$layer getName]]

remove_fillers
global_route -start_incremental

# The incremental global route finds changed nets by their connections, not
# by pin shapes, so each moved pin is connected to its net again.
set moved_pins {}
foreach port $east_ports {
    set name  [get_full_name $port]
    set bterm [$block findBTerm $name]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - double($shift) / $dbu}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] \
        -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
    set net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    lappend moved_pins $name
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# A buffer that stood nearer its pin than the farthest cell on its other side
# follows the pin. One that the placer put beside its register stays there and
# drives the longer wire, because a flop's output would otherwise drive it.
proc distance {inst x y} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

set touched_cells {}
set touched_nets  {}
foreach name $moved_pins {
    set net  [$block findNet $name]
    set port_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set old_y [expr {([$port_box yMin] + [$port_box yMax]) / 2 + $shift}]
    set old_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    lappend touched_nets $net
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        set inner {}
        foreach other [$buffer getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} { set inner [$other getNet] }
        }

        # An antenna diode on the port net stays beside the gate it guards.
        if {$inner eq ""} continue
        set far 0
        foreach other [$inner getITerms] {
            set inst [$other getInst]
            if {$inst eq $buffer} continue
            set box [$inst getBBox]
            set far [expr {max($far, [distance $buffer [expr {([$box xMin] + [$box xMax]) / 2}] \
                                                        [expr {([$box yMin] + [$box yMax]) / 2}]])}]
        }
        if {[distance $buffer $old_x $old_y] > $far} continue
        lassign [$buffer getLocation] x y
        $buffer setLocation $x [expr {$y - $shift}]
        lappend touched_cells $buffer
        lappend touched_nets $inner
        puts [format "eco: %-12s %-14s follows its pin" [$buffer getName] $name]
    }
}
puts "eco: [llength $touched_cells] port buffers follow their pins"

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# Only the given cells may move: every other placed cell is locked while the
# legalizer runs, and placed again afterwards. The padding holds the moving
# cells off the tie cells. Some of the base's own cells were placed before
# its tie cells, so the check runs without it.
proc legalize {movable} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
}

legalize $touched_cells
elapsed "legalized"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: wires destroyed on [llength $touched_nets] nets"
global_route -end_incremental -allow_congestion -verbose
elapsed "global route"

# The base overflows at the east end of the spine, which the bus nets from
# the northern output registers must cross, and the incremental global route
# led such nets round the south row at many times their length. A changed net
# whose route leaves the box of its pins, widened by two gcells, is given that
# box instead, on every signal layer and between each pair of them, and the
# detailed router finds its tracks inside.
set boxed [llength [box_detours $touched_nets]]
puts "eco: $boxed changed nets routed inside the box of their pins"

# The router works on every marker of the database in each round. On a base
# with markers all over the die the fourth round ripped up whole regions and
# had not ended after 15 minutes, so the route stopped after three rounds,
# and on the sixth pass 29 markers on the changed nets were left. The base
# now reaches this stage with none of its own, so the later rounds see only
# the changed nets' markers, and the route is given 16 rounds. Markers on
# the changed nets are counted below.
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
detailed_route -droute_end_iter 15 {*}$route_args
elapsed "detailed route"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# Changed nets over the antenna ratio, by name
set names [lmap net $touched_nets { string map {\\ ""} [$net getName] }]
proc antenna_nets {report} {
    global names
    check_antennas -report_file $report
    set file [open $report]
    set found {}
    foreach {-> name} [regexp -all -inline -line {^Net: (\S+)} [read $file]] {
        if {[string map {\\ ""} $name] in $names} { lappend found $name }
    }
    close $file
    puts "eco: changed nets over the antenna ratio: [llength $found] [join $found]"
    return $found
}

# repair_antennas would put diodes on the base's own violations too, so a
# diode goes beside each sink of a changed net that breaks the rule, and that
# net alone is routed again.
set antenna_nets [antenna_nets $reports/eco_antennas_first.rpt]
if {[llength $antenna_nets]} {
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set diodes {}
    global_route -start_incremental
    foreach name $antenna_nets {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set diode [odb::dbInst_create $block $diode_master "eco_diode_[llength $diodes]"]
            $diode setLocation {*}[[$iterm getInst] getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend diodes $diode
        }
        odb::dbWire_destroy [$net getWire]
    }
    legalize $diodes
    global_connect
    global_route -end_incremental -allow_congestion -verbose

    # Two rounds left 35 markers on the seventh pass's base, where the first
    # round after the diodes reopened the whole route (133 markers), so the
    # route gets as many rounds as the first.
    detailed_route -droute_end_iter 15 {*}$route_args
    puts "eco: [llength $diodes] diodes on [llength $antenna_nets] nets"
    elapsed "antenna repair"
}
antenna_nets $reports/eco_antennas.rpt

# Markers that name a changed net
set file [open $reports/eco_route_drc.rpt]
set markers 0
set touched_markers 0
foreach entry [lrange [split [string map [list "violation type:" \x01] [read $file]] \x01] 1 end] {
    incr markers
    regexp {srcs:([^\n]*)} $entry -> sources
    foreach source $sources {
        if {[string map {net: "" \\ ""} $source] in $names} { incr touched_markers; break }
    }
}
close $file
puts "eco: router markers $markers, on changed nets $touched_markers"

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
                  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Cells against the base
# ---------------------------------------------------------------------------

set added 0
set moved 0
set resized 0
dict for {name place} [logic_cells] {
    if {![dict exists $base_cells $name]} {
        incr added
    } elseif {[lrange $place 0 2] ne [lrange [dict get $base_cells $name] 0 2]} {
        incr moved
    } elseif {[lindex $place 3] ne [lindex [dict get $base_cells $name] 3]} {
        incr resized
    }
}
set removed [expr {[dict size $base_cells] + $added - [dict size [logic_cells]]}]
set bound [expr {[dict size $base_cells] * 3 / 100}]
set out [open $reports/eco_cells.rpt w]
puts $out [format "%-36s %8d" "standard cells in the base" [dict size $base_cells]]
puts $out [format "%-36s %8d" "cells added" $added]
puts $out [format "%-36s %8d" "cells moved" $moved]
puts $out [format "%-36s %8d" "cells resized in place" $resized]
puts $out [format "%-36s %8d" "cells removed" $removed]
puts $out [format "%-36s %8d" "added and moved, bound 3%" $bound]
close $out
puts [exec cat $reports/eco_cells.rpt]
if {$added + $moved > $bound} {
    error "eco: [expr {$added + $moved}] cells added or moved, over the bound of $bound"
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

finish_stage 6_final

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_def $eco_dir/6_final.def
write_verilog -remove_cells $physical $eco_dir/6_final.v

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

# One rule set for both corners, as the final stage of the base
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
port_timing $eco_dir/6_final.spef $reports/eco_ports_after.rpt
write_sdc $eco_dir/6_final.sdc

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_checks -path_delay max -scenes ss_100C_1v60 -through [get_ports {cod_*}] -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 > $reports/eco_ports_setup_ss.rpt
report_checks -path_delay min -scenes ff_n40C_1v95 -through [get_ports {cod_*}] -group_path_count 5 \
    -digits 3 > $reports/eco_ports_hold_ff.rpt
stage_summary 6_final
elapsed "done"
