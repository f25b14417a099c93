# ---------------------------------------------------------------------------
# clock_balance.tcl    clock arrivals balanced on the routed wires
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
source flow/route_report.tcl
open_stage $flow_dir/5_3_antennas.odb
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
    read_spef -corner $corner $flow_dir/5_3_antennas_$corner.spef
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# The trees are balanced on the global route's estimate. On the seventh pass
# the extracted wires of the clk trunk added 0.35 ns to its latest registers,
# while the axi_clk tree, whose delay lies mostly in a chain of pad buffers
# at its root, and the SRAM write-port clocks did not follow, so the spread
# across both clocks and the SRAM clock pins grew from 0.481 to 0.780 ns at
# ss against the specification's 0.6 ns. Sinks earlier than the latest less
# the goal below are delayed by swapping single-load clock buffers in front
# of them for a delay buffer of about 0.15 ns at ss, one at a time, so that
# no clock cell is added and the tree keeps its shape.
set spread_goal 0.55
set delay_cell  sky130_fd_sc_hd__clkdlybuf4s15_1

proc arrivals_ss {} {
    set rows {}
    dict for {clock pins} [clock_arrivals] {
        dict for {iterm corners} $pins {
            lappend rows [list [expr {[dict get $corners ss_100C_1v60] * 1e9}] $iterm $clock]
        }
    }
    return [lsort -real -index 0 $rows]
}

proc spread_line {rows} {
    lassign [lindex $rows 0] early early_pin
    lassign [lindex $rows end] late late_pin
    format "insertion %.3f ns, spread %.3f ns (%s to %s)" $late [expr {$late - $early}] \
        [[$early_pin getInst] getName] [[$late_pin getInst] getName]
}

# A clock buffer may be swapped when it drives exactly one clock pin or one
# other clock buffer.
proc single_load_buffer {inst} {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} { return 0 }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    set net [$output getNet]
    return [expr {[llength [net_loads $net]] == 1 && [llength [$net getBTerms]] == 0}]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

global_route -start_incremental
set rows [arrivals_ss]
puts "clock_balance: before, [spread_line $rows]"
set before_timing [timing_figures]
set floor [expr {[lindex $rows end 0] - $spread_goal}]
set swapped {}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

foreach row $rows {
    lassign $row time iterm clock
    if {$time >= $floor} break
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {![single_load_buffer $driver]} continue
    puts [format "clock_balance: %-56s %-5s %.3f ns  %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $time [$driver getName]]
    replace_cell [get_cells [$driver getName]] $delay_cell
    lappend swapped $driver
}

# ---------------------------------------------------------------------------
# Pad chains at the tree roots
# ---------------------------------------------------------------------------

# Each clock port's buffer may lead into a chain of single-load pad buffers
# that the tree builder put in to balance the clocks. Pads of a clock whose
# earliest register is below the floor are swapped from the root down until
# it is not.
foreach clock {clk axi_clk} {
    set chain {}
    set net [[$block findBTerm $clock] getNet]
    set port_buffer {}
    while {[llength [net_loads $net]] == 1} {
        set next [[lindex [net_loads $net] 0] getInst]
        if {![single_load_buffer $next]} break
        if {$port_buffer eq {}} {
            set port_buffer $next
        } else {
            lappend chain $next
        }
        set net [[$next findITerm X] getNet]
    }
    foreach pad $chain {
        set early {}
        foreach row [arrivals_ss] {
            if {[lindex $row 2] eq $clock} { set early [lindex $row 0]; break }
        }
        if {$early >= $floor} break
        puts [format "clock_balance: %-8s earliest %.3f ns, %s" $clock $early [$pad getName]]
        replace_cell [get_cells [$pad getName]] $delay_cell
        lappend swapped $pad
    }
}

set rows [arrivals_ss]
puts "clock_balance: after, [spread_line $rows], [llength $swapped] buffers swapped"

# The swaps move setup and hold on paths between the clocks and at the SRAM
# write ports. Both are read on the old wires before anything is routed.
dict for {corner figures} [timing_figures] {
    lassign $figures setup_wns - - hold_wns
    lassign [dict get $before_timing $corner] setup_before - - hold_before
    puts [format "clock_balance: %-14s setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
        $corner $setup_before $setup_wns $hold_before $hold_wns]
    if {$setup_wns < 0 || $hold_wns < 0} {
        error "clock_balance: the swaps leave $corner failing"
    }
}

# ---------------------------------------------------------------------------
# Placement and route
# ---------------------------------------------------------------------------

# Only the swapped buffers may move. The delay buffer is wider than a
# clkbuf_4, so the legalizer finds each a site nearby.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $swapped} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed {}
foreach inst $swapped {
    lassign [$inst getLocation] x y
    puts [format "clock_balance: %-14s at (%.2f, %.2f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend changed [$iterm getNet] }
    }
}
foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion -verbose

set route_rounds 8
detailed_route -droute_end_iter [expr {$route_rounds - 1}] \
    -output_drc $reports/5_3_balance_drc.rpt -drc_report_iter_step 4 -verbose 1
if {![design_is_routed]} {
    error "clock_balance: nets are left unrouted"
}
set file [open $reports/5_3_balance_drc.rpt]
puts "detailed route violations: [regexp -all {violation type} [read $file]]"
close $file
check_antennas -report_file $reports/5_3_balance_antennas.rpt

clock_tree_report $reports/5_3_balance_clock.rpt
finish_stage 5_3_balance
