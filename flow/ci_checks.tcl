# ---------------------------------------------------------------------------
# ci_checks.tcl    constraints, macros and supplies after global placement
# ---------------------------------------------------------------------------

source flow/open.tcl
set stage [expr {[info exists ::env(CI_STAGE)] ? $::env(CI_STAGE) : "3_1_global"}]
open_stage $flow_dir/$stage.odb
if {[info exists ::env(CI_EXTRA_SDC)]} { read_sdc $::env(CI_EXTRA_SDC) }
set stage [file tail $stage]
file mkdir $flow_dir/reports

set block [ord::get_db_block]
set failed 0

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

check_setup -verbose > $flow_dir/reports/${stage}_check_setup.rpt
set lines [split [string trim [exec cat $flow_dir/reports/${stage}_check_setup.rpt]] "\n"]
if {[llength [lsearch -all -inline -not $lines ""]]} {
    puts "FAIL constraints: check_setup reports [llength $lines] lines, see reports/${stage}_check_setup.rpt"
    incr failed
} else {
    puts "pass constraints: no unconstrained endpoint, unclocked register or loop"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set counts [dict create sky130_sram_2kbyte_1rw1r_32x512_8 0 sky130_sram_1kbyte_1rw1r_32x256_8 0 \
                        sky130_sram_1kbyte_1rw1r_8x1024_8 0]
foreach inst $macros { dict incr counts [[$inst getMaster] getName] }
set expected [expr {[dict get $counts sky130_sram_2kbyte_1rw1r_32x512_8] == 3 &&
                    [dict get $counts sky130_sram_1kbyte_1rw1r_32x256_8] == 1 &&
                    [dict get $counts sky130_sram_1kbyte_1rw1r_8x1024_8] in {3 4} &&
                    [llength $macros] == [tcl::mathop::+ {*}[dict values $counts]]}]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend illegal "[$inst getName] not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { lappend illegal "[$inst getName] outside the die" }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend illegal "[$inst getName] off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} { lappend illegal "[$inst getName] overlaps [$other getName]" }
    }
}
if {!$expected || [llength $illegal]} {
    puts "FAIL macros: [llength $macros] macros; [join $illegal {; }]"
    incr failed
} else {
    puts "pass macros: [llength $macros] macros fixed inside the die, on the grid, apart"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            if {!$open_supplies} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    puts "FAIL supplies: $open_supplies supply pins without their net"
    incr failed
} else {
    puts "pass supplies: every supply pin on its net"
}
# Cells are not on their rows before legalization, so the grid is judged with
# its fixed instances, the SRAMs and taps.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "FAIL supplies: $net grid: $message"
        incr failed
    } else {
        puts "pass supplies: $net grid connected"
    }
}

exit [expr {$failed ? 1 : 0}]
