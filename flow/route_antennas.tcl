# ---------------------------------------------------------------------------
# route_antennas.tcl    antenna diodes on the detailed wires
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/5_3_fix.odb
set block   [ord::get_db_block]
set reports $flow_dir/reports

# ---------------------------------------------------------------------------
# Diodes
# ---------------------------------------------------------------------------

# The global route's repair works on global wires, and the detailed router
# lays some longer met3 runs: the sixth pass's detailed route left 119 nets
# over the ratio. The repair runs again on the detailed wires, after the
# last rounds of the repair stage, with every placed cell locked, so that
# each diode takes a free site beside its gate and no routed cell moves. On
# that route one round of it put in 229 diodes and left 7 nets over.
check_antennas -report_file $reports/5_3_antennas_before.rpt

set before [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
set diodes {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend diodes $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
puts "route_antennas: [llength $diodes] diodes"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The router goes on from the routed database and joins the diodes to their
# nets. In the trial its markers rose from 1,773 to 5,200 in the first round
# and fell to 2,517 in the second, so it is given as many rounds as the
# repair stage's tail needs.
set route_rounds 16
detailed_route -droute_end_iter [expr {$route_rounds - 1}] \
    -output_drc $reports/5_3_antennas_drc.rpt -drc_report_iter_step 4 -verbose 1
if {![design_is_routed]} {
    error "route_antennas: nets are left unrouted"
}
set file [open $reports/5_3_antennas_drc.rpt]
puts "detailed route violations: [regexp -all {violation type} [read $file]]"
close $file
check_antennas -report_file $reports/5_3_antennas.rpt

finish_stage 5_3_antennas
