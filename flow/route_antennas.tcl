# ---------------------------------------------------------------------------
# route_antennas.tcl    antenna diodes on the detailed wires
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/5_3_fix.odb
set block   [ord::get_db_block]
set reports $flow_dir/reports
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

# gates_over report: {net pin} of every gate over the ratio in a report of
# check_antennas, the net as the database names it
proc gates_over {report} {
    set file [open $report]
    set gates {}
    set net_name ""
    set pin_name ""
    foreach line [split [read $file] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} { set net_name $name }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} { set pin_name [string map {\\ ""} $name] }
        if {[string match *VIOLATED* $line]} { lappend gates [list $net_name $pin_name] }
    }
    close $file
    return [lsort -unique $gates]
}

# add_diodes gates prefix only_with_diode: a diode beside each gate, on the
# nets that already carry one if only_with_diode is set
proc add_diodes {gates prefix only_with_diode} {
    global block diode_master
    set added {}
    foreach gate $gates {
        lassign $gate net_name pin_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "route_antennas: net $net_name of the antenna report is not in the design" }
        set has_diode 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq $diode_master} { set has_diode 1 }
        }
        if {$only_with_diode && !$has_diode} continue
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        set diode [odb::dbInst_create $block $diode_master "${prefix}_[llength $added]"]
        [$diode findITerm DIODE] connect $net
        $diode setLocation {*}[[$iterm getInst] getLocation]
        $diode setPlacementStatus PLACED
        puts "route_antennas: diode [$diode getName] at $pin_name"
        lappend added $diode
    }
    return $added
}

# lock_placed: every placed cell locked, returned for unlock_placed
proc lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_placed {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# route rounds report: the router's further rounds on the routed database
proc route {rounds report} {
    detailed_route -droute_end_iter [expr {$rounds - 1}] \
        -output_drc $report -drc_report_iter_step 4 -verbose 1
    if {![design_is_routed]} {
        error "route_antennas: nets are left unrouted"
    }
    set file [open $report]
    puts "detailed route violations: [regexp -all {violation type} [read $file]]"
    close $file
}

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
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set locked [lock_placed]

# The repair leaves alone every net that already carries a diode from the
# global route's repair (GRT-0243). Each gate over the ratio on such a net
# gets a diode of its own beside it here.
#
# The repair routes a net again round the diodes that it adds, which on the
# eighth pass doubled the wire of a clk trunk net (0.315 to 0.592 pF) and
# made the clk tree 0.18 ns later. Every gate over the ratio on a clock net
# therefore gets a diode beside it here, which the router joins to the
# net's own wires, and the repair then leaves the net alone. Marked special
# instead, as in the global route, the clock nets crashed the repair on the
# detailed wires (signal 11 in GlobalRouter::mergeSegments).
set clock_gates {}
set other_gates {}
foreach gate [gates_over $reports/5_3_antennas_before.rpt] {
    set net [$block findNet [lindex $gate 0]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock_gates $gate
    } else {
        lappend other_gates $gate
    }
}
set clock_extra [llength [add_diodes $clock_gates clock_route_diode 0]]
set extra [llength [add_diodes $other_gates route_diode 1]]

# The repair runs one round, as the router asks when it works on detailed
# wires (GRT-0121). On the eighth pass's repair stage database its second and
# third rounds put diodes on nets that already had one, a clk trunk net
# among them.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[string match ANTENNA_* [[$iterm getInst] getName]]} {
            puts "route_antennas: the repair put [[$iterm getInst] getName] on clock net [$net getName]"
        }
    }
}
set diodes {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend diodes $inst }
}
detailed_placement
unlock_placed $locked
check_placement -verbose
global_connect
puts "route_antennas: [llength $diodes] diodes, $extra of them on nets that had one, $clock_extra on clock nets"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The router goes on from the routed database and joins the diodes to their
# nets. In the trial its markers rose from 1,773 to 5,200 in the first round
# and fell to 2,517 in the second, so it is given as many rounds as the
# repair stage's tail needs.
route 16 $reports/5_3_antennas_drc.rpt

# A second round put a diode beside each gate still over the ratio. On the
# seventh pass the router left all six of its diodes open when it ran alone,
# and shorted one of the five nets in a congested spot, with 16 markers and
# a setup miss, when their nets were routed again from the global route, so
# there is no second round.
check_antennas -report_file $reports/5_3_antennas.rpt

finish_stage 5_3_antennas
