# ---------------------------------------------------------------------------
# floorplan.tcl    outline, rows and scan flops
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/orfs/results/sky130hd/tcc/base/1_2_yosys.v

source flow/scan_replace.tcl

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Core = macro area + scan-inserted cell area / 0.46, at 2:1, from the
# synthesis at three lanes (1,654,148 um2 of SRAM, 402,245 um2 of cells),
# rounded to 413 rows and 4,884 sites. The die and the core are one rectangle.
set die_width  2246.64
set die_height 1123.36

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/make_tracks.tcl

# ---------------------------------------------------------------------------
# Area check
# ---------------------------------------------------------------------------

set macro_area 0.0
set cell_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {$macro_area + $cell_area / 0.46}]
set height_target [expr {sqrt($core_target / 2.0)}]

puts [format "outline: macros %.0f um2, cells with scan %.0f um2" $macro_area $cell_area]
puts [format "outline: core at 46%% %.0f um2 (%.1f x %.1f um), fixed %.1f x %.1f um" \
    $core_target [expr {2 * $height_target}] $height_target $die_width $die_height]
puts [format "outline: utilization of the fixed core %.1f%%" \
    [expr {100.0 * $cell_area / ($die_width * $die_height - $macro_area)}]]

finish_stage 2_1_floorplan
