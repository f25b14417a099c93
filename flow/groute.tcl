# ---------------------------------------------------------------------------
# groute.tcl    global route
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
source flow/route_report.tcl
source flow/slew_repair.tcl
source flow/route_guides.tcl
open_stage $flow_dir/4_cts.odb

# A tie cell beside some cells breaks the n-well rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Capacity held back from the router, by layer: met1 carries the rails and
# most cell pins. Set here rather than before placement, where the placer
# would read them and inflate the cells. Holding back 0.45 and 0.35 of met1
# and met2 left 31,855 routing cells over capacity after the clock tree, and
# 0.2 left 6,248, so the lower figures stand and detailed routing has less
# room on the lower layers.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# The route is kept even when it overflows, and the overflow is reported, so
# that detailed routing can show which of it is real. The router writes the
# congestion report only when some cell overflows, so the total of its final
# congestion table decides whether the report must exist.
set congestion $flow_dir/reports/5_1_congestion.rpt
file delete $congestion
tee -variable route_log [list global_route -congestion_iterations 30 -allow_congestion -verbose \
                             -congestion_report_file $congestion]
if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> - - total_overflow]} {
    error "groute: no total in the router's congestion table"
}
if {$total_overflow == 0 && ![file exists $congestion]} {
    set overflow 0
} else {
    set file [open $congestion]
    set overflow [regexp -all {overflow:} [read $file]]
    close $file
}
puts "groute: $overflow global routing cells overflow (total $total_overflow)"

# ---------------------------------------------------------------------------
# Constraints on routed estimates
# ---------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/tcc_flow.sdc
estimate_parasitics -global_routing
stage_summary 5_1_groute_before_repair

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The lane coding step reads 0.5 ns slower on the global route than on the
# placement's estimate (third pass: -0.299 ns after the tree, -0.823 ns
# here), so timing is repaired again on the route's parasitics. Run inside an
# incremental route, the repair made no progress in 25 minutes, so it runs
# on the route's parasitics, and then the cells that it changed are legalized
# and their nets routed again. Legalization moves some of the new cells far
# from their nets (one by 470 um), which opened a new -0.976 ns path after
# one round, so a second round repairs on the new routes. Margins of 0.3 ns
# for setup and 0.15 ns for hold, to cover the antenna repair, doubled the
# legalization's moves and left -2.816 ns.
proc repair_on_route {} {
    repair_timing -setup -repair_tns 100 -max_iterations 300
    repair_timing -hold -hold_margin 0.05
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    global_connect
    estimate_parasitics -global_routing
}
repair_design
repair_on_route
repair_on_route
stage_summary 5_1_groute_repaired

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# Antennas are repaired on the global route, so that the diodes are placed
# and legalized before detailed routing. Repaired after it, 4,619 diodes moved
# routed cells and the next detailed route restarted from 96,554 markers.
# The margin covers the difference between global and detailed wires. The
# incremental route of the nets that a round touches can stop on congestion
# (GRT-0232), so the overflow is kept for the detailed router, as in the
# first global route.
#
# Every placed cell is locked while the diodes go in, so that the diodes
# take free sites only. Legalized among free cells, 3,015 diodes moved 4,292
# cells by 36 mm in all, and setup at ss fell from -0.599 to -3.125 ns on
# the lengthened nets. Locked, 2,520 diodes moved 72 cells and setup read
# -0.589 ns. The last legalization clears the tie cells' padding, which a
# diode placed beside one can break.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
#
# Jumpers come first and diodes after them. On the fifth pass the jumpers'
# reroutes led a head word bit round a congested spot (0.45 pF), but that
# bit crossed the die only because the front end had drifted east. With the
# port registers held at their pins, jumpers and diodes and diodes alone
# both end at +0.002 ns after the third round, and the jumpers save 198 of
# 1,966 diodes.
#
# The clock nets are marked special while the diodes go in, so that the
# router neither puts diodes on them nor routes them again. On the eighth
# pass the reroutes after two diodes on clk trunk nets doubled their guides
# and made the latest clk registers 0.40 ns later (3.657 to 4.055 ns at
# ss). The antenna stage on the detailed wires repairs what the clock nets
# still need.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
        $net setSpecial
        lappend clock_nets $net
    }
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30 -allow_congestion
foreach net $clock_nets { $net clearSpecial }
foreach inst $locked { $inst setPlacementStatus PLACED }
detailed_placement
check_placement -verbose
check_antennas -report_file $flow_dir/reports/5_1_antennas.rpt

# ---------------------------------------------------------------------------
# Repair after the antennas
# ---------------------------------------------------------------------------

# The antenna repair leaves the parasitics in a state that stops the next
# repair (EST-0104). Estimating them from the placement and then from the
# route again clears it, and a third round repairs what the diodes' routes
# cost. The jumpers' reroutes and the diodes also load some nets beyond
# their drivers' limits (the sixth pass ended this stage with 101 slew,
# capacitance and fanout faults, an SRAM output at 0.21 pF against 0.03 pF),
# so the design rules are repaired first.
estimate_parasitics -placement
estimate_parasitics -global_routing
stage_summary 5_1_groute_antennas
report_check_types -max_slew -max_capacitance -violators > $flow_dir/reports/5_1_groute_antennas_electrical.rpt
repair_design
repair_on_route

# A net that the incremental routes led round a congested spot can carry
# several times its length (a head word bit to the framer took 0.44 pF and
# 4 ns). Each net on a path within 0.5 ns of failing whose route leaves the
# box of its pins is held to that box for the detailed router.
set critical {}
foreach path [find_timing_paths -path_delay max -scenes ss_100C_1v60 -slack_max 0.5 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {[$iterm getNet] ne "NULL"} { lappend critical [$iterm getNet] }
    }
}
set critical [lsort -unique $critical]
set boxed [box_detours $critical]
puts "groute: [llength $boxed] of [llength $critical] nets on near-critical paths held to the box of their pins"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/5_1_groute_electrical.rpt
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $flow_dir/reports/5_1_groute_setup_ss.rpt
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 5 -digits 3 > $flow_dir/reports/5_1_groute_hold_ff.rpt
stage_summary 5_1_groute

finish_stage 5_1_groute
