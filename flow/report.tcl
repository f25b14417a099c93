# ---------------------------------------------------------------------------
# report.tcl    timing, density and layout picture after placement
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/spine.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
open_stage $flow_dir/$stage.odb
set reports $flow_dir/reports
file mkdir $reports

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set slow ss_100C_1v60
set fast ff_n40C_1v95

report_checks -path_delay max -scenes $slow -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 > $reports/${stage}_setup_ss.rpt
report_checks -path_delay min -scenes $fast -group_path_count 3 -digits 3 > $reports/${stage}_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
check_setup -verbose > $reports/${stage}_check_setup.rpt

# unit of an instance: its top-level hierarchy, or the top itself
proc unit_of {pin} {
    set name [get_full_name [$pin instance]]
    if {[regexp {^([^/]+)/} $name -> unit]} {
        return [regsub -all {\\} $unit ""]
    }
    return tcc
}

# Worst path by unit pair, from the worst endpoint of each
set paths [find_timing_paths -path_delay max -scenes $slow -group_path_count 20000 \
    -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
set failing [dict create]
set setup_tns 0.0
foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {$slack < 0} { set setup_tns [expr {$setup_tns + $slack}] }
    set from  [unit_of [get_property $path_end startpoint]]
    set to    [unit_of [get_property $path_end endpoint]]
    set key   "$from -> $to"
    if {$slack < 0} { dict incr failing $key }
    if {![dict exists $worst $key]} {
        dict set worst $key [list $slack [get_full_name [get_property $path_end startpoint]] \
                                         [get_full_name [get_property $path_end endpoint]]]
    }
}
set out [open $reports/${stage}_units_ss.rpt w]
puts $out "Worst setup path by unit pair at $slow (flow constraints, ideal clocks)"
puts $out [format "%-58s %9s %8s  %s" "from -> to" slack failing "startpoint -> endpoint"]
foreach {key entry} [lsort -stride 2 -real -index {1 0} $worst] {
    lassign $entry slack start end
    set count [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}]
    puts $out [format "%-58s %9.3f %8d  %s -> %s" $key $slack $count $start $end]
}
close $out

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

set figures [area_figures]
set setup_wns [get_property [lindex $paths 0] slack]
set hold_wns  [get_property [lindex [find_timing_paths -path_delay min -scenes $fast -sort_by_slack] 0] slack]

set out [open $reports/${stage}_summary.rpt w]
puts $out [format "%-34s %12.3f ns" "setup WNS at $slow" $setup_wns]
puts $out [format "%-34s %12.3f ns" "setup TNS at $slow" $setup_tns]
puts $out [format "%-34s %12.3f ns" "hold WNS at $fast" $hold_wns]
puts $out [format "%-34s %12.0f um2" "standard cells without taps" [dict get $figures cell_area]]
puts $out [format "%-34s %12.0f um2" "taps" [dict get $figures tap_area]]
puts $out [format "%-34s %12.0f um2" "macros" [dict get $figures macro_area]]
puts $out [format "%-34s %12.0f um2" "core" [dict get $figures core_area]]
puts $out [format "%-34s %12.1f %%" "utilization, cells over core less macros" [expr {100 * [dict get $figures utilization]}]]
puts $out [format "%-34s %12.1f %%" "spine density, taps included" [expr {100 * [dict get $figures spine_density]}]]
puts $out [format "%-34s %12.1f %%" "spine density, 95th percentile bin" [expr {100 * [dict get $figures spine_p95]}]]
puts $out [format "%-34s %12.1f %%" "spine density, densest bin" [expr {100 * [dict get $figures spine_peak]}]]
puts $out [format "%-34s %12d" "instances" [llength [[ord::get_db_block] getInsts]]]
close $out
puts [exec cat $reports/${stage}_summary.rpt]

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

write_def $flow_dir/$stage.def
