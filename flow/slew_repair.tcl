# ---------------------------------------------------------------------------
# slew_repair.tcl    driver upsizing against the design slew limit
# ---------------------------------------------------------------------------

# repair_design holds each driver to its own Liberty limit (1.5 ns at ss) and
# leaves load pins over the constraints' 0.5 ns design limit. Each driver of
# such a pin is given the next larger cell of its kind, for a few rounds;
# estimate names the parasitics to time with.
proc repair_load_slew {report {estimate -placement} {rounds 3}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        report_check_types -max_slew -violators > $report
        set file [open $report]
        set drivers {}
        foreach line [split [read $file] \n] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        close $file
        set resized 0
        foreach name [dict keys $drivers] {
            set cell [get_cells $name]
            if {![regexp {^(.*_)(\d+)$} [get_property $cell ref_name] -> kind size]} continue
            set larger {}
            foreach lib_cell [get_lib_cells -quiet */${kind}*] {
                if {[regexp "^${kind}(\\d+)\$" [get_name $lib_cell] -> other] && $other > $size} {
                    lappend larger [list $other [get_name $lib_cell]]
                }
            }
            if {![llength $larger]} continue
            replace_cell $cell [lindex [lsort -integer -index 0 $larger] 0 1]
            incr resized
        }
        puts "slew repair round $round: [dict size $drivers] drivers, $resized resized"
        if {!$resized} break
        detailed_placement
        estimate_parasitics $estimate
    }
    report_check_types -max_slew -violators > $report
}
