# ---------------------------------------------------------------------------
# synth_report.tcl    cell counts of the synthesized netlist
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/orfs/results/sky130hd/tcc/base/1_2_yosys.v
file mkdir $flow_dir/reports

set counts [dict create]
set areas  [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    dict set areas [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
}

set total 0
set flops 0
set gates 0
set buffers 0
set macros 0
set cell_area 0.0
dict for {master count} $counts {
    incr total $count
    if {[regexp {__e?df} $master]} { incr flops $count }
    if {[regexp {__sdlclkp_} $master]} { incr gates $count }
    if {[regexp {__(buf|clkbuf)_} $master]} { incr buffers $count }
    if {[regexp {^sky130_sram_} $master]} {
        incr macros $count
    } else {
        set cell_area [expr {$cell_area + $count * [dict get $areas $master]}]
    }
}

set out [open $flow_dir/reports/synth_cells.txt w]
puts $out [format "%-28s %8d" "instances" $total]
puts $out [format "%-28s %8d" "SRAM macros" $macros]
puts $out [format "%-28s %8d" "standard cells" [expr {$total - $macros}]]
puts $out [format "%-28s %8d" "flip-flops" $flops]
puts $out [format "%-28s %8d" "clock gates" $gates]
puts $out [format "%-28s %8d" "buffers" $buffers]
puts $out [format "%-28s %8.0f um2" "standard-cell area" $cell_area]
puts $out ""
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts]] {
    puts $out [format "%8d  %10.1f  %s" $count [expr {$count * [dict get $areas $master]}] $master]
}
close $out
puts [exec head -8 $flow_dir/reports/synth_cells.txt]
