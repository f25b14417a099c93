# ---------------------------------------------------------------------------
# route_report.tcl    timing and area figures after placement
# ---------------------------------------------------------------------------

set corners {ss_100C_1v60 ff_n40C_1v95}

# {corner {setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing}}
# in ns, over every endpoint
proc timing_figures {} {
    global corners
    set figures {}
    foreach corner $corners {
        set row {}
        foreach {check delay} {setup max hold min} {
            set worst [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
            set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
            set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0.0 \
                             -group_path_count 1000000 -endpoint_path_count 1]
            set tns 0.0
            foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
            lappend row $wns $tns [llength $failing]
        }
        dict set figures $corner $row
    }
    return $figures
}

# Timing, area and clock summary of a stage, written and printed
proc stage_summary {stage {extra {}}} {
    global flow_dir corners
    set block [ord::get_db_block]
    set out [open $flow_dir/reports/${stage}_summary.rpt w]
    puts $out [format "%-14s %10s %10s %8s %10s %10s %8s" corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
    dict for {corner row} [timing_figures] {
        puts $out [format "%-14s %10.3f %10.3f %8d %10.3f %10.3f %8d" $corner {*}$row]
    }
    puts $out ""

    set cells 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
        if {[string match *__decap_* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts $out [format "%-40s %12d" "standard cells, no taps, fill or decap" $cells]
    puts $out [format "%-40s %12.0f um2" "their area" [expr {$area / $dbu / $dbu}]]
    puts $out [format "%-40s %12d" "instances" [llength [$block getInsts]]]
    foreach {name value} $extra {
        puts $out [format "%-40s %12s" $name $value]
    }
    close $out

    clock_tree_report $flow_dir/reports/${stage}_clock.rpt
    puts [exec cat $flow_dir/reports/${stage}_summary.rpt]
    puts [exec cat $flow_dir/reports/${stage}_clock.rpt]
}
