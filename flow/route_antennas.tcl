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
# Marker spots
# ---------------------------------------------------------------------------

# The router cannot clear a spot where small cells stand too close for the
# met1 wires to their pins. On the ninth pass 153 of the repair stage's
# markers stayed in one 10 um bin of the track loop's dequantizer through
# its later rounds (x 1,180 um, y 660 um: 93% of cell area and 1.31 pins
# per um2 within 20 um), all met1 and met2 shorts. In every 10 um bin that
# holds 20 or more of the repair stage's last markers, the cells within 5 um
# of the bin are padded by a site on each side and legalized again among the
# cells within 30 um, with every other cell and every cell on a clock net
# locked, so that no clock wire is routed again.
# The nets of the cells that moved are routed again.
set bin_size  10.0
set bin_least 20
set file [open $reports/5_3_fix_drc.rpt]
set bins [dict create]
foreach {- x y} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\)} [read $file]] {
    dict incr bins [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
}
close $file
set spots {}
dict for {bin count} $bins {
    if {$count >= $bin_least} { lappend spots [lmap index $bin { expr {$index * $bin_size} }] }
}
puts "route_antennas: [llength $spots] bins with $bin_least or more markers: $spots"

# near inst x y reach: the cell's box within reach um of the bin at x y
proc near {inst x y reach} {
    global bin_size dbu
    set box [$inst getBBox]
    expr {[$box xMax] > ($x - $reach) * $dbu && [$box xMin] < ($x + $bin_size + $reach) * $dbu &&
          [$box yMax] > ($y - $reach) * $dbu && [$box yMin] < ($y + $bin_size + $reach) * $dbu}
}

set dbu [$block getDbUnitsPerMicron]
set moved_nets {}
if {[llength $spots]} {
    global_route -start_incremental
    set locked [lock_placed]
    set padded {}
    set places [dict create]
    foreach inst $locked {
        set master [[$inst getMaster] getName]
        if {[string match *tapvpwrvgnd* $master]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} continue
        foreach spot $spots {
            lassign $spot x y
            if {![near $inst $x $y 30]} continue
            $inst setPlacementStatus PLACED
            dict set places [$inst getName] [$inst getLocation]
            if {[near $inst $x $y 5]} { lappend padded [$inst getName] }
        }
    }
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
    detailed_placement
    unlock_placed $locked
    check_placement -verbose
    set moved 0
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {[$inst getLocation] eq $place} continue
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend moved_nets $net }
        }
    }
    set moved_nets [lsort -unique $moved_nets]
    foreach net $moved_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion -verbose
    puts "route_antennas: [llength $padded] cells padded, $moved of [dict size $places] moved, [llength $moved_nets] nets routed again"
}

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
