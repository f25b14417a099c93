# ---------------------------------------------------------------------------
# clock_gating.tcl    gated and free-running registers by clock and unit
# ---------------------------------------------------------------------------

# openroad -exit -no_init scripts/clock_gating/clock_gating.tcl
#   GATING_INPUT  database or gate-level netlist (build/flow/6_final.odb)
#   GATING_TOP    top module of a netlist (tcc)

set input [expr {[info exists ::env(GATING_INPUT)] ? $::env(GATING_INPUT) : "build/flow/6_final.odb"}]
set top   [expr {[info exists ::env(GATING_TOP)] ? $::env(GATING_TOP) : "tcc"}]

proc give_up {message} {
    puts "FAIL input: $message"
    puts "clock gating: FAIL"
    exit 1
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {![file readable $input]} { give_up "$input is missing" }
if {[file extension $input] eq ".odb"} {
    if {[catch {read_db $input} message]} { give_up "$input not read: $message" }
} else {
    set platform $::env(FLOW_HOME)/platforms/sky130hd
    set status [catch {
        read_lef $platform/lef/sky130_fd_sc_hd.tlef
        read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
        foreach lef [glob -nocomplain build/flow/views/sky130_sram_*.lef] { read_lef $lef }
        read_verilog $input
        link_design $top
    } message]
    if {$status} { give_up "$input not linked: $message" }
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$input holds no design" }

# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

proc is_gate {master} {
    return [regexp {^sky130_fd_sc_hd__s?dlclkp_} [$master getName]]
}

# A buffer or inverter has the one input A and the one output X or Y.
proc is_buffer {master} {
    set inputs  {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
        if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
    }
    return [expr {$inputs eq "A" && $outputs in {X Y}}]
}

proc clock_pin {inst} {
    if {[[$inst getMaster] isBlock] || [is_gate [$inst getMaster]]} { return NULL }
    return [$inst findITerm CLK]
}

# ---------------------------------------------------------------------------
# Clock tracing
# ---------------------------------------------------------------------------

# The source of a clock pin's net, walked back through buffers and
# inverters: {port NAME}, {gate INSTANCE}, {cell MASTER} or {open {}}
array set source_of {}
proc net_source {net} {
    global source_of
    set start [$net getId]
    if {[info exists source_of($start)]} { return $source_of($start) }
    set seen {}
    while {1} {
        if {[$net getId] in $seen} {
            set found [list cell loop]
            break
        }
        lappend seen [$net getId]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set found [list open {}]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set found [list port [$bterm getName]] }
            }
            break
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[is_gate $master]} {
            set found [list gate $inst]
            break
        }
        if {![is_buffer $master]} {
            set found [list cell [$master getName]]
            break
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            set found [list open {}]
            break
        }
    }
    set source_of($start) $found
    return $found
}

# {clock gated}: the clock port behind any gates in the path, and whether
# there was a gate
proc register_clock {iterm} {
    set gated 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} { return [list unclocked $gated] }
        lassign [net_source $net] kind name
        switch $kind {
            port { return [list $name $gated] }
            gate {
                set gated 1
                set net [[$name findITerm CLK] getNet]
            }
            cell { return [list "other ($name)" $gated] }
            default { return [list unclocked $gated] }
        }
    }
    return [list "other (gate chain)" $gated]
}

# Generate scopes such as g_lane[0] count as one unit.
proc unit_of {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first / $name] < 0} { return (top) }
    set head [lindex [split $name /] 0]
    regexp {^([^.]+\[[0-9]+\])\.} $head -> head
    return $head
}

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

set gates    {}
set counts   {}
set clocks   {}
set units    {}
set examples {}
foreach inst [$block getInsts] {
    if {[is_gate [$inst getMaster]]} {
        dict incr gates [[$inst getMaster] getName]
        continue
    }
    set iterm [clock_pin $inst]
    if {$iterm eq "NULL"} continue
    lassign [register_clock $iterm] clock gated
    set unit [unit_of $inst]
    set kind [expr {$gated ? "gated" : "free"}]
    dict incr counts [list $clock $unit $kind]
    dict incr counts [list $clock all $kind]
    dict incr counts [list all all $kind]
    dict set clocks $clock 1
    dict set units $unit 1
    if {[regexp {^(other|unclocked)} $clock] && [dict size $examples] < 5} {
        dict set examples [$inst getName] $clock
    }
}

proc count {clock unit kind} {
    global counts
    set key [list $clock $unit $kind]
    return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts "clock gating of $input"
puts "A register is behind a gate when its CLK pin is driven, through buffers and"
puts "inverters only, from the GCLK output of an sdlclkp or dlclkp clock gate."
puts "Its clock is the port found behind the gate."
puts ""
set gate_count [tcl::mathop::+ 0 {*}[dict values $gates]]
puts [format "%-34s %6d" "clock gates" $gate_count]
dict for {master number} $gates {
    puts [format "  %-32s %6d" $master $number]
}
puts ""

puts [format "%-20s %-22s %9s %7s %7s %8s" clock unit registers gated free "gated %"]
foreach clock [lsort [dict keys $clocks]] {
    foreach unit [concat [lsort [dict keys $units]] all] {
        set gated [count $clock $unit gated]
        set free  [count $clock $unit free]
        set total [expr {$gated + $free}]
        if {!$total} continue
        puts [format "%-20s %-22s %9d %7d %7d %8.1f" $clock $unit $total $gated $free [expr {100.0 * $gated / $total}]]
    }
    puts ""
}
set gated [count all all gated]
set free  [count all all free]
set total [expr {$gated + $free}]
puts [format "%-20s %-22s %9d %7d %7d %8.1f" all all $total $gated $free \
          [expr {$total ? 100.0 * $gated / $total : 0.0}]]

dict for {name clock} $examples {
    puts "note: $name is clocked from $clock"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set failed 0
if {!$total} {
    puts "FAIL registers: no register with a CLK pin in $input"
    incr failed
}
if {!$gate_count} {
    puts "FAIL gates: no sdlclkp or dlclkp clock gate in $input"
    incr failed
}
if {$failed} {
    puts "clock gating: FAIL"
    exit 1
}
puts [format "clock gating: %d of %d registers behind %d gates (%.1f%%)" \
          $gated $total $gate_count [expr {100.0 * $gated / $total}]]
