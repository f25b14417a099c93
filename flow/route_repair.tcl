# ---------------------------------------------------------------------------
# route_repair.tcl    timing, slew and antenna repair on the routed database
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
source flow/route_report.tcl
open_stage $flow_dir/5_2_route.odb
set block [ord::get_db_block]
set reports $flow_dir/reports

# A tie cell beside some cells breaks the n-well rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------------------

# The wires were extracted in a session of their own (flow/route_extract.tcl).
# The constraints are read with the tree in place, and the parasitics again
# after them, since a port load set after the parasitics is timed wrongly
# until they are read again.
foreach corner $corners { read_spef -corner $corner $flow_dir/5_2_route.spef }
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/tcc_flow.sdc
foreach corner $corners { read_spef -corner $corner $flow_dir/5_2_route.spef }
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_repair_before_electrical.rpt
stage_summary 5_3_repair_before

# Instances before repair, by name, with their master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ---------------------------------------------------------------------------
# Antenna nets
# ---------------------------------------------------------------------------

# Input pins that break the ratio on the detailed wires, from the checker's
# report, as {net {pin ...}}. The report lists every pin of a failing net,
# and marks each failing layer of a pin VIOLATED.
proc antenna_pins {report} {
    check_antennas -report_file $report
    set file [open $report]
    set found {}
    set net {}
    set pin {}
    foreach line [split [read $file] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match *VIOLATED* $line]} {
            if {![dict exists $found $net] || $pin ni [dict get $found $net]} { dict lappend found $net $pin }
        }
    }
    close $file
    return $found
}

# A name as the report prints it, or without its escapes
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ ""} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "route_repair: $kind $name not found"
}
set antenna [antenna_pins $reports/5_3_repair_antennas_before.rpt]
puts "repair: [dict size $antenna] nets over the antenna ratio"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Only new and resized cells may move, so every other cell keeps its routed
# place and its wires. Pin swaps and buffer removal would change nets without
# changing a cell, so both are left out.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 200 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal

# A diode beside each pin that breaks the antenna ratio. Its net is routed
# again, so the diode joins it on met1 at the pin.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
dict for {name pins} $antenna {
    set net [find_object Net $name]
    foreach pin $pins {
        set iterm [find_object ITerm $pin]
        set diode [odb::dbInst_create $block $diode_master "antenna_diode_$diodes"]
        $diode setLocation {*}[[$iterm getInst] getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr diodes
    }
}
global_connect
puts "repair: $diodes diodes on [dict size $antenna] nets"

# New and resized cells, every other one locked while they are legalized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# The decap cells of the detailed route stage stand beside some tie cells
# without their padding, and only a free legalization could move them, so
# the check runs without it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again.
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]}]
    if {!$moved && $inst ni $changed} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair: [llength $changed] cells added or resized, [dict size $rerouted] nets to route again"
global_route -end_incremental -allow_congestion -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# Three rounds (iterations 0 to 2). Rounds with a few thousand markers took
# 24 to 43 minutes on eight threads in the third pass, and the stage must end
# within a working session, after the detailed route stage, to leave its
# database.
set route_args [list -droute_end_iter 2 -output_drc $reports/5_3_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "route_repair: nets are left unrouted"
}
set file [open $reports/5_3_repair_drc.rpt]
puts "detailed route violations: [regexp -all {violation type} [read $file]]"
close $file
set antenna [antenna_pins $reports/5_3_repair_antennas.rpt]
puts "repair: [dict size $antenna] nets over the antenna ratio after repair"
report_design_area

finish_stage 5_3_repair
