# ---------------------------------------------------------------------------
# scan_stitch.tcl    scan chains by placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------

set flops(clk)     {}
set flops(axi_clk) {}
foreach clock {clk axi_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
            lappend flops($clock) $inst
        }
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != [llength $flops(clk)] + [llength $flops(axi_clk)]} {
    utl::error FLW 121 "$scan_flops scan flops, [llength $flops(clk)] on clk and [llength $flops(axi_clk)] on axi_clk"
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# location of a port
proc port_point {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# nearest-neighbour walk through insts from a point
proc walk {insts start} {
    set left {}
    foreach inst $insts { lappend left [concat [$inst getLocation] $inst] }
    lassign $start x y
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] x y inst
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# A chain walks its western half from its input port and its eastern half
# back towards its output port, so both ends stay near the south edge.
proc chain_order {insts chain} {
    set sorted [lmap entry [lsort -integer -index 0 [lmap inst $insts {
        list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
    set middle [expr {[llength $sorted] / 2}]
    set west [walk [lrange $sorted 0 [expr {$middle - 1}]] [port_point "scan_in\[$chain\]"]]
    set east [walk [lrange $sorted $middle end] [port_point "scan_out\[$chain\]"]]
    return [concat $west [lreverse $east]]
}

# Chains 0 to 7 share the clk flops in equal eighths from west to east.
set clk_sorted [lmap entry [lsort -integer -index 0 [lmap inst $flops(clk) {
    list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
set count [llength $clk_sorted]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$count * $chain / 8}]
    set last  [expr {$count * ($chain + 1) / 8 - 1}]
    set chains($chain) [chain_order [lrange $clk_sorted $first $last] $chain]
    set chain_clock($chain) clk
}
set chains(8) [chain_order $flops(axi_clk) 8]
set chain_clock(8) axi_clk

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# net on an instance output, made if the output is open
proc output_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Remove the tie and buffer cells left without a load.
proc sweep {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} return
        set master [[$driver getMaster] getName]
        if {![regexp {__(conb|buf|clkbuf)_} $master]} return
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# The port buffers go in before the chains are stitched, so each scan port
# gets its own buffer here, as every other port has.
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
proc port_buffer {name input_net} {
    global block port_buffer
    set buffer [odb::dbInst_create $block $port_buffer $name]
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $output_net
    return $output_net
}

set report [open $flow_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %-40s %s" chain clock flops first last]
for {set chain 0} {$chain < 9} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set net [port_buffer scan_in_buffer_$chain $net]
    foreach inst $chains($chain) {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    set tie [$scan_out getNet]
    $scan_out disconnect
    sweep $tie
    $scan_out connect [port_buffer scan_out_buffer_$chain $net]

    puts $report [format "%-6d %-8s %7d  %-40s %s" $chain $chain_clock($chain) \
        [llength $chains($chain)] [[lindex $chains($chain) 0] getName] [[lindex $chains($chain) end] getName]]
}
close $report
puts "scan: [llength $flops(clk)] flops on clk in chains 0 to 7, [llength $flops(axi_clk)] on axi_clk in chain 8"
