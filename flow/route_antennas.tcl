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

# The repair leaves alone every net that already carries a diode from the
# global route's repair (GRT-0243), and on the sixth pass each of the eight
# nets left over the ratio was one of those. Each gate over the ratio on
# such a net gets a diode of its own beside it here.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set file [open $reports/5_3_antennas_before.rpt]
set gates {}
set net_name ""
set pin_name ""
foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} { set net_name $name }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} { set pin_name [string map {\\ ""} $name] }
    if {[string match *VIOLATED* $line]} { lappend gates [list $net_name $pin_name] }
}
close $file
set extra 0
foreach gate [lsort -unique $gates] {
    lassign $gate net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "route_antennas: net $net_name of the antenna report is not in the design" }
    set has_diode 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $diode_master} { set has_diode 1 }
    }
    if {!$has_diode} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set diode [odb::dbInst_create $block $diode_master "route_diode_$extra"]
    [$diode findITerm DIODE] connect $net
    $diode setLocation {*}[[$iterm getInst] getLocation]
    $diode setPlacementStatus PLACED
    puts "route_antennas: diode route_diode_$extra at $pin_name"
    incr extra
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
puts "route_antennas: [llength $diodes] diodes, $extra of them on nets that had one"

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
