# ---------------------------------------------------------------------------
# route_repair.tcl    timing repair on the routed database
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
source flow/route_report.tcl
open_stage $flow_dir/5_2_route.odb
set block [ord::get_db_block]

# A tie cell beside some cells breaks the n-well rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------------------

proc read_extracted {spef} {
    global platform corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/tcc_flow.sdc
read_extracted $flow_dir/5_3_repair_before.spef
stage_summary 5_3_repair_before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Instances before repair, by name, with their master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Only new and resized cells may move, so every other cell keeps its routed
# place and its wires. Pin swaps and buffer removal would change nets without
# changing a cell, so both are left out.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_iterations 200 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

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
global_route -end_incremental

set route_args [list -droute_end_iter 8 -output_drc $flow_dir/reports/5_3_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args
check_antennas -report_file $flow_dir/reports/5_3_repair_antennas.rpt
if {![design_is_routed]} {
    error "route_repair: nets are left unrouted"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

read_extracted $flow_dir/5_3_repair.spef
stage_summary 5_3_repair
finish_stage 5_3_repair
