# ---------------------------------------------------------------------------
# cts.tcl    clock trees, SRAM clocks and branch balancing
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
open_stage $flow_dir/3_place.odb
file mkdir $flow_dir/reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set slow  ss_100C_1v60

# A tie cell beside some cells breaks the n-well rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the registers. Their clock pins leave the net here and are hung on the
# register tree once it is built.
set sram_pins [sram_clock_pins]
foreach iterm $sram_pins { $iterm disconnect }

# ---------------------------------------------------------------------------
# Clock gate split
# ---------------------------------------------------------------------------

# Half perimeter of the terminals' bounding box, in um
proc terminal_spread {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# kmeans {{item x y} ...} count: {members centres}, seeded along x
proc kmeans {points count} {
    set points  [lsort -real -index 1 $points]
    set total   [llength $points]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lrange [lindex $points [expr {int(($i + 0.5) * $total / $count)}]] 1 2]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point - x y
            set best 0
            set best_distance Inf
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset members $best [linsert [lindex $members $best] end $point]
        }
        set centres [lmap group $members {
            if {![llength $group]} { list 0 0 } else {
                list [mean [lmap point $group {lindex $point 1}]] [mean [lmap point $group {lindex $point 2}]]
            }
        }]
    }
    return [list $members $centres]
}

# A gate with a few hundred registers gets a subtree two levels deeper than
# the rest, and one whose registers spread over a macro gets long subtree
# wires, and every other branch would then be padded to its latency. Such a
# gate is cloned, and each copy, placed at the centre of its cluster, takes
# one cluster of at most about 70 registers and 400 um of half perimeter.
set split_size   70
set split_span   400.0
set split_least  8
set clones 0
foreach gate [$block getInsts] {
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set span  [terminal_spread [lmap sink $sinks {lindex $sink 0}]]
    set count [expr {max(int(ceil(double([llength $sinks]) / $split_size)), int(ceil($span / $split_span)))}]
    set count [expr {min($count, [llength $sinks] / $split_least)}]
    if {$count < 2} continue

    lassign [kmeans $sinks $count] members centres
    for {set i 1} {$i < $count} {incr i} {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$i"]
        foreach term {CLK GATE SCE} {
            [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_split$i"]
        [$clone findITerm GCLK] connect $net
        foreach point [lindex $members $i] {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [lindex $centres $i] x y
        $clone setLocation [expr {int($x)}] [expr {int($y)}]
        $clone setPlacementStatus PLACED
        incr clones
    }
    puts [format "split %s: %d registers over %.0f um, %d gates" [$gate getName] [llength $sinks] $span $count]
}
# The strongest gate drives its subtree's root buffer.
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach gate [$block getInsts] {
    if {[string match *sdlclkp_* [[$gate getMaster] getName]]} { $gate swapMaster $strong }
}
global_connect
detailed_placement
puts "clock gates added by splitting: $clones"

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The builder's own latency balancing padded the shallow gated branches up to
# 1.5 ns past the deep ones at ss, so its insertion delays are off and the
# branches are balanced below instead. Dummy loads added 950 cells and
# 10,000 um2 and changed no latency. Double-spaced clock wires cost tracks
# that the spine lacks, and the global router, failing to fit them, dropped
# them one net at a time in rounds of 50 iterations. Clusters of up to 30
# sinks within 150 um took the tree from one leaf buffer for every three
# gates to one for about seven.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 30 \
    -sink_clustering_max_diameter 150 -repair_clock_nets \
    -no_insertion_delay -dont_use_dummy_load -apply_ndr none

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# The tree's root buffer stands at the centre of its sinks, up to 1,200 um
# from the clock port, and the port's own driver took 1.8 ns to drive that
# wire. A buffer beside each clock port drives it instead.
set die [$block getDieArea]
foreach port {clk axi_clk} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$die xMin] + 10 * $dbu), [$die xMax] - 10 * $dbu) / $dbu}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$die yMin] + 10 * $dbu), [$die yMax] - 10 * $dbu) / $dbu}]
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    set buffer [insert_buffer -net $port -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_root]
    set port_buffer($port) [$block findInst [get_full_name $buffer]]
    puts "port buffer [get_full_name $buffer] at [$port_buffer($port) getLocation]"

    # The tree's root buffer stands at the centre of the die and only drives
    # the first level, so the port buffer drives that level itself, which
    # takes one buffer delay (0.45 to 0.6 ns at ss) out of every branch.
    set root_net [[$port_buffer($port) findITerm X] getNet]
    set loads [lmap iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [string match *clkbuf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set root [[lindex $loads 0] getInst]
        set below [[$root findITerm X] getNet]
        foreach iterm [$below getITerms] {
            if {[$iterm getInst] eq $root} continue
            $iterm disconnect
            $iterm connect $root_net
        }
        puts "root buffer [$root getName] removed"
        odb::dbInst_destroy $root
        odb::dbNet_destroy $below
    }
}

# ---------------------------------------------------------------------------
# Gated subtree roots
# ---------------------------------------------------------------------------

# A subtree's root buffer also stands at the centre of its registers, and a
# gate placed far from them drove the wire in up to 0.9 ns. Such a root buffer
# is moved beside its gate, so that the buffer drives the long wire.
set moved 0
foreach gate [$block getInsts] {
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    set loads [lmap iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {[[$root getMaster] isSequential]} continue
    lassign [$output getAvgXY] - gate_x gate_y
    lassign [[lindex $loads 0] getAvgXY] - root_x root_y
    if {abs($gate_x - $root_x) + abs($gate_y - $root_y) > 50 * $dbu} {
        $root setLocation {*}[$gate getLocation]
        incr moved
    }
}
puts "subtree roots moved beside their gates: $moved"

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf nets of the ungated clk tree, by their driver's place
set leaves {}
dict for {key group} [clock_groups [clock_arrivals] $slow] {
    if {[dict get $group clock] ne "clk"} continue
    set net [[lindex [dict get $group pad] 0] getNet]
    lassign [[$net getFirstOutput] getAvgXY] - x y
    dict set leaves [$net getName] [list $net $x $y]
}

# Each SRAM clock pin gets a buffer of its own, just outside the macro, fed
# from the nearest leaf net. The balancing below pads it to the registers.
set sram_buffers {}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set box [[$iterm getInst] getBBox]
    set nearest ""
    set nearest_distance Inf
    dict for {name leaf} $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    set step [expr {8 * $dbu}]
    if {abs($pin_x - [$box xMin]) < $dbu} {
        set pin_x [expr {$pin_x - $step}]
    } elseif {abs($pin_x - [$box xMax]) < 2 * $dbu} {
        set pin_x [expr {$pin_x + $step}]
    } elseif {abs($pin_y - [$box yMin]) < $dbu} {
        set pin_y [expr {$pin_y - $step}]
    } else {
        set pin_y [expr {$pin_y + $step}]
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    connect_pin [get_nets [$nearest getName]] $pin
    lappend sram_buffers [list $pin [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}

# The estimate must see the new loads before a buffer goes in.
estimate_parasitics -placement
foreach entry $sram_buffers {
    lassign $entry pin x y
    insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list $x $y] \
        -buffer_name sram_clock_buffer -net_name sram_clock
}
puts "SRAM clock buffers: [llength $sram_buffers]"

# ---------------------------------------------------------------------------
# Branch balancing
# ---------------------------------------------------------------------------

# pad_clock terminals count: count buffers in front of terminals on one net,
# at their centre
proc pad_clock {iterms count} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - term_x term_y
        set x [expr {$x + $term_x}]
        set y [expr {$y + $term_y}]
    }
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set x    [expr {$x / [llength $iterms] / $dbu}]
    set y    [expr {$y / [llength $iterms] / $dbu}]
    set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set cell sky130_fd_sc_hd__clkbuf_4
    if {[llength $iterms] > 4 || [terminal_spread $iterms] > 40} { set cell sky130_fd_sc_hd__clkbuf_8 }
    for {set i 0} {$i < $count} {incr i} {
        set net_args {}
        if {[llength $iterms] > 1} { set net_args [list -net [[[lindex $iterms 0] getNet] getName]] }
        insert_buffer {*}$net_args -load_pins $pins -buffer_cell $cell -location [list $x $y] \
            -buffer_name clock_pad -net_name clock_pad_net
    }
}

# Every gate branch, ungated leaf group and SRAM pin of both clocks is padded
# to the latest group's mean arrival at ss. axi_clk's tree is shallow, so most
# of its delay goes in once, at its root. The delay that all groups on one
# compact leaf net lack goes in once, in front of them all, and the rest group by
# group, over a few rounds that learn each group's delay per buffer. Each
# round starts from a legal placement, since legalizing moved a buffer by up to
# 240 um. The target stays fixed, because each buffer loads its leaf net and would
# otherwise pull the target along.
# From the fourth round each group takes one buffer at most, because a
# step learned from a few buffers overshot by up to 0.9 ns, and padding stops
# once the group means lie within 0.4 ns, which leaves the spread inside
# groups within the 0.6 ns budget.
set spread_goal 0.4
set tolerance  0.05e-9
set first_step 0.30e-9
set shared_step 0.35e-9
set steps {}
set last  {}
set total 0
for {set round 1} {$round <= 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set groups [clock_groups [clock_arrivals] $slow]
    set means  [dict map {key group} $groups { mean [dict get $group times] }]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set latest_key [lindex [lsort -real -stride 2 -index 1 $means] end-1]
    set spread [expr {($latest - [tcl::mathfunc::min {*}[dict values $means]]) * 1e9}]
    set padded 0

    if {$round == 1} {
        set axi_latest [tcl::mathfunc::max {*}[dict values [dict filter $means script {key value} {
            expr {[dict get $groups $key clock] eq "axi_clk"}
        }]]]
        set root_net   [[$port_buffer(axi_clk) findITerm X] getNet]
        set root_loads [lmap iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        set padded [expr {int(($latest - $axi_latest) / $first_step)}]
        pad_clock $root_loads $padded
    } elseif {$round == 2} {
        set target $latest
        set leaves {}
        dict for {key group} $groups {
            dict lappend leaves [[[lindex [dict get $group pad] 0] getNet] getName] $key
        }
        dict for {leaf keys} $leaves {
            set common [tcl::mathfunc::min {*}[lmap key $keys { expr {$target - [dict get $means $key]} }]]
            set count  [expr {int($common / $shared_step)}]
            set terms  [concat {*}[lmap key $keys { dict get $groups $key pad }]]
            if {$count == 0 || [llength $keys] == 1 || [terminal_spread $terms] > 150} continue
            pad_clock $terms $count
            incr padded $count
        }
    } else {
        dict for {key group} $groups {
            set mean [dict get $means $key]
            set step $first_step
            if {[dict exists $steps $key]} { set step [dict get $steps $key] }
            if {[dict exists $last $key]} {
                lassign [dict get $last $key] before count
                set gain [expr {($mean - $before) / $count}]
                if {$gain > 0.05e-9} {
                    set step $gain
                    dict set steps $key $step
                }
            }
            set deficit [expr {$target - $mean}]
            if {$deficit < $tolerance} continue
            set count [expr {int($deficit / $step)}]
            if {$count == 0 && $deficit > 0.6 * $step} { set count 1 }
            if {$count == 0} continue
            if {$round > 3} { set count 1 }
            pad_clock [dict get $group pad] $count
            dict set last $key [list $mean $count]
            incr padded $count
        }
    }
    incr total $padded
    puts [format "round %d: %d groups, latest %.3f ns (%s), group spread %.3f ns, %d buffers added" \
              $round [dict size $groups] [expr {$latest * 1e9}] $latest_key $spread $padded]
    if {$round > 2 && !$padded} break
    if {$round > 3 && $spread < $spread_goal} break
}
puts "clock pad buffers: $total"

# ---------------------------------------------------------------------------
# Legalization and report
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_tree_report $flow_dir/reports/4_1_tree_clock.rpt
puts [exec cat $flow_dir/reports/4_1_tree_clock.rpt]
report_clock_skew -scenes $slow -digits 3
report_clock_skew -scenes ff_n40C_1v95 -digits 3

finish_stage 4_1_tree
