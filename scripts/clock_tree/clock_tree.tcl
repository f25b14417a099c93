# ---------------------------------------------------------------------------
# clock_tree.tcl    clock insertion delay and skew at one corner
# ---------------------------------------------------------------------------

# CLOCK_CORNER=ss_100C_1v60 openroad -exit -no_init scripts/clock_tree/clock_tree.tcl
#   CLOCK_ODB     database with a built tree (build/flow/6_final.odb)
#   CLOCK_CORNER  ss_100C_1v60 or ff_n40C_1v95
#   CLOCK_SPEF    extracted parasitics of that corner, else an estimate
#   CLOCK_REPORT  report file (build/clock_checks/CORNER.rpt)

set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/flow/6_final.odb"}]
set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report   [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/clock_checks/$corner.rpt"}]

# The specification's clock tree targets, in ns
set skew_limit      0.6
set insertion_limit 3.5

file mkdir [file dirname $report]
set out [open $report w]
proc say {line} {
    global out
    puts $line
    puts $out $line
}

set failures 0
proc fail {item message} {
    global corner failures
    say "FAIL $corner $item: $message"
    incr failures
}

proc give_up {item message} {
    global corner out
    fail $item $message
    say "corner $corner: FAIL"
    close $out
    exit 1
}

set_thread_count 4

# ---------------------------------------------------------------------------
# Corner
# ---------------------------------------------------------------------------

# One corner a session, because with two loaded the generated clock's
# latency mixes them. The views are those that flow/open.tcl reads.
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
    give_up read "CLOCK_CORNER is '$corner', not ss_100C_1v60 or ff_n40C_1v95"
}
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views    build/flow/views
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8
              sky130_sram_1kbyte_1rw1r_32x256_8
              sky130_sram_1kbyte_1rw1r_8x1024_8}
set libraries [list $kit_libs/sky130_fd_sc_hd__$corner.lib]
foreach sram $srams { lappend libraries $views/${sram}_TT_1p8V_25C.lib }
foreach file [concat $libraries [list $database]] {
    if {![file readable $file]} { give_up read "$file is missing" }
}

define_corners $corner
foreach library $libraries {
    if {[catch {read_liberty -corner $corner $library} message]} { give_up read "$library not read: $message" }
}

# ---------------------------------------------------------------------------
# Design, constraints and parasitics
# ---------------------------------------------------------------------------

if {[catch {read_db $database} message]} { give_up read "$database not read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up read "$database holds no design" }

set ::clock_tree_built 1
if {[catch {read_sdc constraints/tcc_func.sdc} message]} { give_up read "constraints/tcc_func.sdc: $message" }
set_propagated_clock [all_clocks]

# Insertion and skew are properties of the built tree at the corner, so the
# constraints' 5% on-chip variation derate is taken off the clock network.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal met1-met4 -clock met3-met4
}

if {$spef ne ""} {
    if {![file readable $spef]} { give_up read "$spef is missing" }
    if {[catch {read_spef $spef} message]} { give_up read "$spef not read: $message" }
    set parasitics "extracted, $spef"
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]] || [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set parasitics "estimated from placement (estimate_parasitics -placement)"
    if {$routed && ![catch {estimate_parasitics -global_routing} message]} {
        set parasitics "estimated from global routing (estimate_parasitics -global_routing)"
    } else {
        if {$routed} { set parasitics "$parasitics, since global routing gave: $message" }
        if {[catch {estimate_parasitics -placement} message]} { give_up read "parasitics not estimated: $message" }
    }
}

# A clock net without parasitics would be timed as an ideal wire. Drivers
# with no load, such as the tree's dummy loads, are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL} || ![sta::is_clock $pin]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend bare $name
            break
        }
    }
}
if {[llength $bare]} {
    give_up parasitics "[llength $bare] clock nets without parasitics ($parasitics), such as [join [lrange $bare 0 4] {, }]"
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# Every flip-flop's CLK pin and both clock pins of every SRAM
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match sky130_sram_* $name]} {
        foreach term {clk0 clk1} { lappend sinks [list sram [$inst getName]/$term] }
    } elseif {![$master isBlock] && ![regexp {s?dlclkp_} $name] && [$master findMTerm CLK] ne "NULL"} {
        lappend sinks [list flop [$inst getName]/CLK]
    }
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# The arrival is the latest rising edge at the pin, from the clock port,
# without derate.
set groups  {}
set missing {}
set doubled {}
foreach sink $sinks {
    lassign $sink kind path
    set pin [sta::find_pin $path]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend missing $path
        continue
    }
    set clocks  [lmap clock [get_property $pin clocks] { get_name $clock }]
    set arrival [get_property $pin arrival_max_rise]
    if {![llength $clocks] || ![string is double -strict $arrival] || abs($arrival) > 1e3} {
        lappend missing $path
        continue
    }
    if {[llength $clocks] > 1} { lappend doubled $path }
    set group [expr {$kind eq "sram" ? "SRAM clock pins" : "[lindex $clocks 0] flops"}]
    dict lappend groups $group [list $arrival $path]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

say "clock tree of $database at $corner"
say "parasitics: $parasitics"
say "arrival: latest rising edge at each sink, from its clock port, without derate"
say ""
say [format "%-18s %7s %9s %9s %9s" group sinks "min ns" "mean ns" "max ns"]
set all {}
set order [list "clk flops" "axi_clk flops" "SRAM clock pins"]
foreach group [concat $order [lsort [dict keys [dict remove $groups {*}$order]]]] {
    if {![dict exists $groups $group]} continue
    set entries [lsort -real -index 0 [dict get $groups $group]]
    set times   [lmap entry $entries { lindex $entry 0 }]
    say [format "%-18s %7d %9.3f %9.3f %9.3f" $group [llength $times] [lindex $times 0] \
             [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    lappend all {*}$entries
}
say [format "%-18s %7d" "no arrival" [llength $missing]]
say ""

# The arrival at the port net's loads is the constraints' driving cell and
# the port's wire, and is part of every figure above.
foreach port {clk axi_clk} {
    set times {}
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach load [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"] {
            lappend times [get_property $load arrival_max_rise]
        }
    }
    set times [lsearch -all -inline -not -exact $times ""]
    if {[llength $times]} {
        say [format "%-18s %9.3f ns   latest of %d loads" "$port port net" [tcl::mathfunc::max {*}$times] [llength $times]]
    } else {
        say [format "%-18s %9s" "$port port net" "no load"]
    }
}
say ""

if {[llength $all]} {
    set all      [lsort -real -index 0 $all]
    lassign [lindex $all 0] earliest earliest_pin
    lassign [lindex $all end] latest latest_pin
    set skew     [expr {$latest - $earliest}]
    say [format "%-18s %9.3f ns   limit %.1f ns   %s" insertion $latest $insertion_limit $latest_pin]
    say [format "%-18s %9.3f ns   limit %.1f ns   %s to %s" skew $skew $skew_limit $earliest_pin $latest_pin]
    if {$latest > $insertion_limit} {
        fail insertion [format "%.3f ns over the specification's %.1f ns" $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail skew [format "%.3f ns over the specification's %.1f ns" $skew $skew_limit]
    }
} else {
    fail sinks "no clock arrival at any sink"
}

if {![dict exists $groups "clk flops"] || ![dict exists $groups "axi_clk flops"] || ![dict exists $groups "SRAM clock pins"]} {
    fail sinks "groups found: [join [dict keys $groups] {, }]; expected clk flops, axi_clk flops and SRAM clock pins"
}
if {[llength $missing]} {
    fail arrival "no clock arrival at [llength $missing] of [llength $sinks] sinks, such as [join [lrange $missing 0 4] {, }]"
}
if {[llength $doubled]} {
    fail clocks "both clocks reach [llength $doubled] sinks, such as [join [lrange $doubled 0 4] {, }]"
}

say "corner $corner: [expr {$failures ? "FAIL" : "pass"}]"
close $out
exit [expr {$failures ? 1 : 0}]
