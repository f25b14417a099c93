# ---------------------------------------------------------------------------
# late_repair.tcl    slew, capacitance and antenna repair after the balance
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
source flow/route_report.tcl

# The stage runs on the balanced route, then once more on its own extracted
# wires. Its reroutes move the wires beside the nets that it routes again,
# and on the seventh pass that took one track loop pin from just under the
# slew limit to 1.502 ns, which only a second extraction shows.
set input  $::env(LATE_INPUT)
set output $::env(LATE_OUTPUT)
open_stage $flow_dir/$input.odb
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_dir/reports

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/tcc_flow.sdc
foreach corner $corners {
    read_spef -corner $corner $flow_dir/${input}_$corner.spef
}

global_route -start_incremental
set before_timing [timing_figures]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set resized [dict create]
check_antennas -report_file $reports/${output}_antennas_before.rpt

# larger_cells cell: the larger cells of its kind, smallest first
proc larger_cells {cell} {
    if {![regexp {^(.*_)(\d+)$} [get_property $cell ref_name] -> kind size]} { return {} }
    set larger {}
    foreach lib_cell [get_lib_cells -quiet */${kind}*] {
        if {[regexp "^${kind}(\\d+)\$" [get_name $lib_cell] -> other] && $other > $size} {
            lappend larger [list $other [get_name $lib_cell]]
        }
    }
    return [lmap entry [lsort -integer -unique -index 0 $larger] { lindex $entry 1 }]
}

# violators report: the pins over a limit in a report of report_check_types
proc violators {report} {
    set file [open $report]
    set pins {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} { lappend pins $name }
    }
    close $file
    return [lsort -unique $pins]
}

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------

# The diodes of the antenna stage and the reroutes after it leave a few nets
# over their limits, which the repair stage's buffers had cleared: on the
# seventh pass 21 pins over the slew limit at ss and 5 over a capacitance
# limit, two of them SRAM outputs (34.0 fF against 27.6 fF). The driver of
# each such net takes the next larger cell of its kind, round by round on
# the extracted wires, and an SRAM output gets a buffer beside its pin that
# takes over all of its loads. A net of a port keeps its port buffer, which
# is resized like any other driver.
#
# The check's list of violators leaves out an SRAM output a little over its
# limit (27.96 fF against 27.56 fF in the seventh pass's second round), and
# the wires beside the nets that a round routes again can move one that
# far. So the later rounds, given a goal in pF, also buffer every SRAM
# output whose net carries more than the goal.
set sram_buffer   sky130_fd_sc_hd__buf_4
set sram_buffers  0
set buffered_pins [dict create]
set sram_loaded {}
set sram_cap_goal [expr {[info exists ::env(LATE_SRAM_GOAL)] ? $::env(LATE_SRAM_GOAL) : ""}]
foreach inst [expr {$sram_cap_goal eq "" ? {} : [$block getInsts]}] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
        report_net -digits 5 [get_full_name [get_nets -of_objects $pin]] > $reports/${output}_sram_net.rpt
        set file [open $reports/${output}_sram_net.rpt]
        set total 0.0
        regexp -line {^\s*Total capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} [read $file] -> total
        close $file
        if {$total > $sram_cap_goal} { lappend sram_loaded [get_full_name $pin] }
    }
}
file delete -force $reports/${output}_sram_net.rpt
puts "late_repair: [llength $sram_loaded] SRAM outputs over the goal"

# A driver of the largest size still over a limit has too much wire, so the
# half of its loads farthest from it move to a buffer of the same cell at
# their centre. On the tenth pass a buf_16 of the scan enable's tree drove
# 167 pins over 500 x 350 um at 1.55 ns, after a diode of the antenna stage
# was routed onto its net.
#
# The old net keeps its extracted wire until the next extraction, so a split
# net is not judged again in this run.
set split_buffers 0
set split_nets [dict create]
proc split_loads {net driver} {
    global dbu split_buffers split_nets
    dict set split_nets [get_full_name $net] 1
    set cell [get_cells -of_objects $driver]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x0 y0
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $load]
    }
    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    if {![llength $far]} { error "late_repair: [get_full_name $net] is over a limit with one load" }
    set x_sum 0.0
    set y_sum 0.0
    foreach entry $far {
        set x_sum [expr {$x_sum + [lindex $entry 1]}]
        set y_sum [expr {$y_sum + [lindex $entry 2]}]
    }
    set location [list [expr {$x_sum / [llength $far] / $dbu}] [expr {$y_sum / [llength $far] / $dbu}]]
    insert_buffer -buffer_cell [get_property $cell ref_name] -net $net -load_pins [lmap entry $far { lindex $entry 3 }] \
        -location $location -buffer_name late_split_$split_buffers -net_name late_split_net_$split_buffers
    puts [format "late_repair: %-60s %d of %d loads to late_split_%d at (%.1f, %.1f)" [get_full_name $net] \
        [llength $far] [llength $loads] $split_buffers {*}$location]
    incr split_buffers
}
for {set round 1} {$round <= 4} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $reports/${output}_electrical_$round.rpt
    set nets [dict create]
    if {$round == 1} {
        foreach name $sram_loaded { dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1 }
    }
    foreach name [violators $reports/${output}_electrical_$round.rpt] {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets $name]
        } else {
            error "late_repair: no pin or port $name"
        }
        dict set nets [get_full_name $net] 1
    }
    set count 0
    foreach name [dict keys $nets] {
        if {[dict exists $split_nets $name]} continue
        set net    [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { error "late_repair: net $name has [llength $driver] drivers" }
        set cell [get_cells -of_objects $driver]
        set ref  [get_property $cell ref_name]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            if {[dict exists $buffered_pins [get_full_name $driver]]} continue
            dict set buffered_pins [get_full_name $driver] 1
            set iterm [sta::sta_to_db_pin $driver]
            lassign [$iterm getAvgXY] - x y
            set loads [get_pins -of_objects $net -filter "direction == input"]
            insert_buffer -buffer_cell $sram_buffer -net $net -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name late_sram_$sram_buffers -net_name late_sram_net_$sram_buffers
            puts [format "late_repair: %-60s %s, buffered at the pin" $name [get_full_name $driver]]
            incr sram_buffers
        } else {
            set larger [lindex [larger_cells $cell] 0]
            if {$larger eq ""} {
                split_loads $net $driver
            } else {
                replace_cell $cell $larger
                dict set resized [[sta::sta_to_db_inst $cell] getName] 1
                puts [format "late_repair: %-60s %s to %s" $name $ref $larger]
            }
        }
        incr count
    }
    puts "late_repair: electrical round $round: $count nets"
    if {!$count} break
}

# The list of violators also leaves out a cell output a fraction of a
# femtofarad over its limit (u_track_loop/_13005_, 40.53 fF against 40.29 fF,
# in the seventh pass's second round), which the worst pin of the report
# without the list does show. So the worst pin of each check is read and
# its driver resized until none is over. The wire from an SRAM pin to its
# new buffer keeps the parasitics of the whole old net until the next
# extraction, so such a pin ends the search.
for {set step 1} {$step <= 20} {incr step} {
    report_check_types -max_slew -max_capacitance -digits 5 > $reports/${output}_electrical_worst.rpt
    set worst [violators $reports/${output}_electrical_worst.rpt]
    set count 0
    foreach name $worst {
        if {[dict exists $buffered_pins $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin ne "" ? [get_nets -of_objects $pin] : [get_nets $name]}]
        if {[dict exists $split_nets [get_full_name $net]]} continue
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        set ref  [get_property $cell ref_name]
        set larger [lindex [larger_cells $cell] 0]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            error "late_repair: $name is over a limit and its driver is an SRAM"
        }
        if {$larger eq ""} {
            split_loads $net $driver
        } else {
            replace_cell $cell $larger
            dict set resized [[sta::sta_to_db_inst $cell] getName] 1
            puts [format "late_repair: %-60s %s to %s, worst pin" [get_full_name $net] $ref $larger]
        }
        incr count
    }
    if {!$count} break
}
set left {}
foreach name [violators $reports/${output}_electrical_worst.rpt] {
    if {[dict exists $buffered_pins $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -of_objects $pin] : [get_nets $name]}]
    if {![dict exists $split_nets [get_full_name $net]]} { lappend left $name }
}
if {[llength $left]} { error "late_repair: [llength $left] pins over a limit after the search: $left" }

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# Three repairs left 5 nets over the ratio on the seventh pass: each time a
# met1, met2 or met3 piece reaches its gates from the driver only through
# the layer above, so that no diode or diffusion protects it when it is
# etched (1,997 against 400 at a clock gate's enable). The ratio is the
# piece's area over the gate area on it, so the gate area is raised: a gate
# of a kind with larger sizes takes the smallest size that brings the ratio
# under the limit less the margin, and other gates get a buffer beside them
# with enough input area, which takes the long piece off them.
#
# A buffer costs its delay and the new wire's, 0.5 ns at a port register on
# the seventh pass, so a gate with less setup slack than the figure below
# gets a diode beside it instead, on the same net. So does a gate on a clock
# net, whose register would otherwise be clocked through a plain buffer: on
# the tenth pass a met1 piece at a register's clock pin stood at 477 of its
# 400 side-area ratio after the antenna stage's diode beside it. The net is routed again
# from the global route, so the router joins the diode.
set ratio_goal   300.0
set buffer_slack 1.0
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set gate_area [dict create]
set file [open $platform/lef/sky130_fd_sc_hd_merged.lef]
set master {}
set pin {}
foreach line [split [read $file] \n] {
    regexp {^MACRO (\S+)} $line -> master
    regexp {^\s+PIN (\S+)} $line -> pin
    if {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} { dict set gate_area $master $pin $area }
}
close $file

# antenna_gates report: {net {pin excess ...} ...}, the worst ratio over
# its limit of each gate over a limit in a report of check_antennas
proc antenna_gates {report} {
    set file [open $report]
    set gates [dict create]
    set ratio 0.0
    foreach line [split [read $file] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} { set net_name [string map {\\ ""} $name] }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} { set pin_name [string map {\\ ""} $name] }
        regexp {^\s+(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio
        if {[regexp {^\s+Required ratio:\s+([0-9.]+)\s+\([^)]*\).*VIOLATED} $line -> limit]} {
            set excess [expr {$ratio / $limit}]
            if {![dict exists $gates $net_name $pin_name] || [dict get $gates $net_name $pin_name] < $excess} {
                dict set gates $net_name $pin_name $excess
            }
        }
    }
    close $file
    return $gates
}

# raise_gate_area gates: the gates resized, buffered or given a diode, the
# resized cells added to the dict resized
proc raise_gate_area {gates} {
    global gate_area ratio_goal dbu resized antenna_buffers block diode_master buffer_slack
    set buffer_cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
                      sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
    dict for {net_name pins} $gates {
        set loads {}
        set area_needed 0.0
        foreach {pin_name excess} $pins {
            set pin  [get_pins $pin_name]
            set cell [get_cells -of_objects $pin]
            set port [get_property $pin lib_pin_name]
            set area [dict get $gate_area [get_property $cell ref_name] $port]
            set need [expr {$area * $excess * 400.0 / $ratio_goal}]
            set chosen {}
            foreach larger [larger_cells $cell] {
                if {[dict exists $gate_area $larger $port] && [dict get $gate_area $larger $port] >= $need} {
                    set chosen $larger
                    break
                }
            }
            set slack [get_property $pin slack_max]
            set clock [expr {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"}]
            if {$chosen ne ""} {
                puts [format "late_repair: antenna %-40s %-40s %.2f of the limit, %s to %s" $net_name $pin_name \
                    $excess [get_property $cell ref_name] $chosen]
                replace_cell $cell $chosen
                dict set resized [[sta::sta_to_db_inst $cell] getName] 1
            } elseif {$slack < $buffer_slack || $clock} {
                set iterm [sta::sta_to_db_pin $pin]
                set diode [odb::dbInst_create $block $diode_master late_diode_[llength [$block getInsts]]]
                [$diode findITerm DIODE] connect [$iterm getNet]
                $diode setLocation {*}[[$iterm getInst] getLocation]
                $diode setPlacementStatus PLACED
                set reason [expr {$clock ? "clock net" : [format "%.3f ns of setup slack" $slack]}]
                puts [format "late_repair: antenna %-40s %-40s %.2f of the limit, %s, diode %s" \
                    $net_name $pin_name $excess $reason [$diode getName]]
            } else {
                lappend loads $pin
                set area_needed [expr {$area_needed + $need}]
            }
        }
        if {![llength $loads]} continue

        # One buffer takes every remaining gate of the net, beside the first.
        set chosen {}
        foreach buffer $buffer_cells {
            if {[dict get $gate_area $buffer A] >= $area_needed} { set chosen $buffer; break }
        }
        if {$chosen eq ""} {
            foreach pin $loads {
                set iterm [sta::sta_to_db_pin $pin]
                set diode [odb::dbInst_create $block $diode_master late_diode_[llength [$block getInsts]]]
                [$diode findITerm DIODE] connect [$iterm getNet]
                $diode setLocation {*}[[$iterm getInst] getLocation]
                $diode setPlacementStatus PLACED
                puts [format "late_repair: antenna %-40s %-40s no buffer has %.2f um2 of gate, diode %s" \
                    $net_name [get_full_name $pin] $area_needed [$diode getName]]
            }
            continue
        }
        set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getBBox]
        insert_buffer -buffer_cell $chosen -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name late_antenna_$antenna_buffers -net_name late_antenna_net_$antenna_buffers
        puts [format "late_repair: antenna %-40s %d gates, %s beside them" $net_name [llength $loads] $chosen]
        incr antenna_buffers
    }
}

# place_and_route pass: the cells added or resized since the last pass
# legalized, with every other cell locked, and their nets routed again
proc place_and_route {pass} {
    global block before resized dbu reports output
    set changed_cells {}
    set changed {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && ![dict exists $resized [$inst getName]]} continue
        lappend changed_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend changed [$iterm getNet] }
        }
    }
    set changed [lsort -unique $changed]
    puts "late_repair: pass $pass: [llength $changed_cells] cells added or resized, [llength $changed] nets changed"
    if {![llength $changed_cells]} {
        global_route -end_incremental -allow_congestion
        return
    }

    set old_boxes [dict create]
    foreach inst $changed_cells {
        set box [$inst getBBox]
        dict set old_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    foreach inst $changed_cells {
        lassign [$inst getLocation] x y
        puts [format "late_repair: %-40s %-28s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    # On the seventh pass the incremental route led two resized drivers'
    # nets round a congested spot (0.46 and 0.62 pF, up from 0.10 pF), and
    # both paths failed by 1.1 ns. Held to the box of their pins, the
    # boxes of nets at SRAM pins crossed the SRAMs, and the router stood at
    # 285 to 401 markers after five to seven rounds against 19 unheld. So
    # every changed net that was routed before keeps the guides of its last
    # route, which the router had already followed, with a box of two gcells
    # round each new or resized cell on it, from its first place to its
    # legal one, and only new nets take the global route's guides.
    set saved [dict create]
    foreach net $changed {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[llength $guides]} { dict set saved [$net getName] $guides }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion -verbose

    set tech   [[ord::get_db] getTech]
    set metals [lmap name {li1 met1 met2 met3 met4} { $tech findLayer $name }]
    set gcells [[$block getGCellGrid] getGridX]
    set gcell  [expr {[lindex $gcells 1] - [lindex $gcells 0]}]
    foreach net $changed {
        if {![dict exists $saved [$net getName]]} continue
        $net clearGuides
        foreach guide [dict get $saved [$net getName]] {
            lassign $guide layer via x0 y0 x1 y1
            odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ni $changed_cells} continue
            set box [[$iterm getInst] getBBox]
            lassign [dict get $old_boxes [[$iterm getInst] getName]] x0 y0 x1 y1
            set x0 [expr {min($x0, [$box xMin]) - 2 * $gcell}]
            set y0 [expr {min($y0, [$box yMin]) - 2 * $gcell}]
            set x1 [expr {max($x1, [$box xMax]) + 2 * $gcell}]
            set y1 [expr {max($y1, [$box yMax]) + 2 * $gcell}]
            foreach lower [lrange $metals 0 end-1] upper [lrange $metals 1 end] {
                odb::dbGuide_create $net $lower $upper [odb::new_Rect $x0 $y0 $x1 $y1] 0
                odb::dbGuide_create $net $upper $upper [odb::new_Rect $x0 $y0 $x1 $y1] 0
            }
        }
    }
    puts "late_repair: pass $pass: [dict size $saved] of [llength $changed] changed nets keep their last guides"

    # The router goes on for a second set of rounds when the first leaves
    # markers, since this is the last route before fill.
    set route_rounds 12
    foreach attempt {1 2} {
        detailed_route -droute_end_iter [expr {$route_rounds - 1}] \
            -output_drc $reports/${output}_drc_$pass.rpt -drc_report_iter_step 4 -verbose 1
        if {![design_is_routed]} {
            error "late_repair: nets are left unrouted"
        }
        set file [open $reports/${output}_drc_$pass.rpt]
        set markers [regexp -all {violation type} [read $file]]
        close $file
        puts "detailed route violations: $markers"
        if {!$markers} break
    }
    if {$markers} { error "late_repair: pass $pass leaves $markers router markers" }

    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    set resized [dict create]
}

# Every net that a pass routes again can come out over the ratio in its
# turn: on the seventh pass the first pass cleared the five nets and left
# three of the nets of its resized drivers over. So the repair goes on,
# pass by pass, on the nets that the last pass routed.
set antenna_buffers 0
set gates [antenna_gates $reports/${output}_antennas_before.rpt]
for {set pass 1} {$pass <= 3} {incr pass} {
    if {$pass > 1} { global_route -start_incremental }
    raise_gate_area $gates

    # The larger cells and the new buffers are timed on the old wires, or
    # with none for the nets routed in this stage, before they are routed.
    dict for {corner figures} [timing_figures] {
        lassign $figures setup_wns - - hold_wns
        lassign [dict get $before_timing $corner] setup_before - - hold_before
        puts [format "late_repair: pass %d %-14s setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
            $pass $corner $setup_before $setup_wns $hold_before $hold_wns]
        if {$setup_wns < 0 || $hold_wns < 0} {
            error "late_repair: the repairs leave $corner failing"
        }
    }

    place_and_route $pass
    check_antennas -report_file $reports/${output}_antennas_$pass.rpt
    set gates [antenna_gates $reports/${output}_antennas_$pass.rpt]
    puts "late_repair: pass $pass: [dict size $gates] nets over the antenna ratio"
    if {![dict size $gates]} break
}
file copy -force $reports/${output}_antennas_[expr {min($pass, 3)}].rpt $reports/${output}_antennas.rpt

clock_tree_report $reports/${output}_clock.rpt
finish_stage $output
