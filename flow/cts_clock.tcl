# ---------------------------------------------------------------------------
# cts_clock.tcl    clock sink groups, arrivals and tree report
# ---------------------------------------------------------------------------

# The clock gate or head buffer that a clock pin hangs under, as {gate NAME}, or {net NAME}
# for a pin on the ungated tree, where NAME is the pin's own net.
proc clock_group_of {iterm} {
    set net   [$iterm getNet]
    set start [$net getName]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list net $start] }
        set inst [$driver getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]] || [string match clock_head_* [$inst getName]]} {
            return [list gate [$inst getName]]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list net $start] }
        set net [$input getNet]
    }
}

# SRAM clock pins as odb terminals
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Clock arrival at every register and SRAM clock pin, as a dict
# {clock {odb terminal {corner seconds}}}. Registers are measured as the
# sign-off constraints measure them; SRAM pins by their rising edge.
proc clock_arrivals {} {
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict set arrivals $clock [sta::sta_to_db_pin $pin] $corners
        }
    }
    foreach iterm [sram_clock_pins] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
            dict set arrivals $clock $iterm $corners
        }
    }
    return $arrivals
}

# Sink groups at one corner: {key {clock NAME times {...} pad {...}}}. The
# pad terminals are where a delay goes in front of the whole group: a gate's
# clock pin, or the group's own pins on the ungated tree.
proc clock_groups {arrivals corner} {
    set groups {}
    set block [ord::get_db_block]
    dict for {clock pins} $arrivals {
        dict for {iterm corners} $pins {
            lassign [clock_group_of $iterm] kind name
            set key "$kind $name"
            if {![dict exists $groups $key]} {
                set pad {}
                if {$kind eq "gate"} {
                    set head [$block findInst $name]
                    set pad [list [$head findITerm [expr {[[$head getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]]]
                }
                dict set groups $key [dict create clock $clock times {} pad $pad]
            }
            dict with groups $key {
                lappend times [dict get $corners $corner]
                if {$kind eq "net"} { lappend pad $iterm }
            }
        }
    }
    return $groups
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latency and spread by clock and corner, for registers and SRAM pins
proc clock_tree_report {file} {
    set arrivals [clock_arrivals]
    set out [open $file w]
    puts $out [format "%-10s %-14s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
    set extremes {}
    set first [lindex [dict values [lindex [dict values $arrivals] 0]] 0]
    foreach corner [dict keys $first] {
        dict for {clock pins} $arrivals {
            set kinds {}
            dict for {iterm corners} $pins {
                set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
                dict lappend kinds $kind [expr {[dict get $corners $corner] * 1e9}]
            }
            dict for {kind times} $kinds {
                set low  [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                puts $out [format "%-10s %-14s %-9s %6d %8.3f %8.3f %8.3f %8.3f" \
                               $clock $corner $kind [llength $times] $low [mean $times] $high [expr {$high - $low}]]
                dict lappend extremes $corner $low $high
            }
        }
    }
    puts $out ""
    dict for {corner times} $extremes {
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $out [format "%-34s %-14s %8.3f ns" "insertion, both clocks and SRAMs" $corner $high]
        puts $out [format "%-34s %-14s %8.3f ns" "spread, both clocks and SRAMs" $corner [expr {$high - $low}]]
    }
    close $out
}
