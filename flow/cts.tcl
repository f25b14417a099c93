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
# register tree below.
set sram_pins [sram_clock_pins]
foreach iterm $sram_pins { $iterm disconnect }

# ---------------------------------------------------------------------------
# Leaf clusters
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

# bisect {{item x y} ...}: two halves, by two-means seeded at the quartiles of
# the longer side
proc bisect {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted  [lsort -real -index $index $points]
    set total   [llength $sorted]
    set centres [list [lrange [lindex $sorted [expr {$total / 4}]] 1 2] \
                      [lrange [lindex $sorted [expr {3 * $total / 4}]] 1 2]]
    for {set pass 0} {$pass < 10} {incr pass} {
        set halves {{} {}}
        foreach point $points {
            lassign $point - x y
            set distances [lmap centre $centres {
                lassign $centre cx cy
                expr {($x - $cx) ** 2 + ($y - $cy) ** 2}
            }]
            set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
            lset halves $side [linsert [lindex $halves $side] end $point]
        }
        if {![llength [lindex $halves 0]] || ![llength [lindex $halves 1]]} break
        set centres [lmap half $halves { centre $half }]
    }
    return $halves
}

# clusters {{item x y} ...} size span: groups of at most size points within
# span um of half perimeter, by repeated bisection
proc clusters {points size span} {
    set iterms [lmap point $points { lindex $point 0 }]
    if {[llength $points] < 2 || ([llength $points] <= $size && [terminal_spread $iterms] <= $span)} {
        return [list $points]
    }
    set parts {}
    foreach half [bisect $points] {
        if {[llength $half]} { lappend parts {*}[clusters $half $size $span] }
    }
    return [expr {[llength $parts] < 2 ? [list $points] : $parts}]
}

# Mean place of points, in dbu
proc centre {points} {
    list [expr {int([mean [lmap point $points { lindex $point 1 }]])}] \
         [expr {int([mean [lmap point $points { lindex $point 2 }]])}]
}

# Input terminals of a net as points
proc load_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend points [list $iterm $x $y]
        }
    }
    return $points
}

# new_driver master name from_net points location: a cell at location, fed
# from from_net, that takes over the terminals of points
proc new_driver {master name from_net points location} {
    set block  [ord::get_db_block]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set input  [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]
    set output [expr {[string match *dlclkp* $master] ? "GCLK" : "X"}]
    [$inst findITerm $input] connect $from_net
    [$inst findITerm $output] connect $net
    foreach point $points {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# add_leaves from_net points: leaf buffers on from_net, each beside at most
# leaf_drive of the points
proc add_leaves {from_net points} {
    global leaf_drive leaf_span leaves
    foreach group [clusters $points $leaf_drive $leaf_span] {
        new_driver sky130_fd_sc_hd__clkbuf_16 "clock_leaf_$leaves" $from_net $group [centre $group]
        incr leaves
    }
}

# Every register hangs on a leaf buffer that drives one cluster of at most
# 32 registers within 200 um, and every leaf buffer on a clock gate or, for
# registers that no gate holds, on a head buffer. The tree is built over the
# gates and heads only, so that each register sees one gate or head and one
# leaf buffer below a balanced tree. A gate whose registers are many or
# spread out is cloned, one copy beside each cluster. Gates that drove 32
# registers themselves left 6,470 clock pins over the 150 ps slew limit at
# typical, and gates with subtrees of their own took 1,100 tree buffers in
# the first routed pass. Leaves of 48 registers within 250 um left 1,847
# clock pins over that limit in the second pass's sign-off. Read pin by pin
# at typical on the global route, leaves of 32 within 200 um leave 734 pins
# over it (worst 174.7 ps). Leaves of 24 within 150 um left 36 on the tree
# stage's database, but on the flow's global route after antenna repair the
# tree read 4.415 ns of insertion and 1.014 ns of spread at ss, against
# 3.937 and 0.500 ns, with hold at ff -0.069 ns, so the gates keep clusters
# of 32. On the sixth pass's extracted wires 414 clock pins were over 150 ps
# at typical: 180 on clkbuf_8 leaves of 12 to 16 registers and 191 on
# clkbuf_16 leaves of 29 to 32. Each gate's cluster is therefore shared out
# among clkbuf_16 leaves of at most 16 registers, all on the gate's output,
# so the tree above sees the same sinks.
set leaf_size  32
set leaf_drive 16
set leaf_span  200.0
set head_master sky130_fd_sc_hd__clkbuf_4
set clones 0
set leaves 0
foreach gate [$block getInsts] {
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set gated  [[$gate findITerm GCLK] getNet]
    set groups [clusters [load_points $gated] $leaf_size $leaf_span]
    set driver $gate
    for {set i 0} {$i < [llength $groups]} {incr i} {
        set group [lindex $groups $i]
        if {$i > 0} {
            set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$i"]
            foreach term {CLK GATE SCE} {
                [$driver findITerm $term] connect [[$gate findITerm $term] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_split$i"]
            $net setSigType CLOCK
            [$driver findITerm GCLK] connect $net
            $driver setPlacementStatus PLACED
            incr clones
        }
        $driver setLocation {*}[centre $group]
        add_leaves [[$driver findITerm GCLK] getNet] $group
    }
}
set heads 0
foreach port {clk axi_clk} {
    set root [[$block findBTerm $port] getNet]
    set registers [lmap point [load_points $root] {
        set master [[[lindex $point 0] getInst] getMaster]
        if {![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
        set point
    }]
    if {![llength $registers]} continue
    foreach group [clusters $registers $leaf_size $leaf_span] {
        set head [new_driver $head_master "clock_head_$heads" $root {} [centre $group]]
        add_leaves [[$head findITerm X] getNet] $group
        incr heads
    }
}
puts "clock gates added by splitting: $clones"
puts "leaf buffers: $leaves, head buffers for registers on no gate: $heads"

# Each SRAM clock pin gets a head buffer of its own just outside the macro,
# on the clk tree like the gates.
set root [[$block findBTerm clk] getNet]
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set box  [[$iterm getInst] getBBox]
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
    lassign [$iterm getAvgXY] - x y
    new_driver sky130_fd_sc_hd__clkbuf_4 "clock_head_$heads" $root [list [list $iterm $x $y]] [list $pin_x $pin_y]
    incr heads
}
puts "SRAM clock head buffers: [llength $sram_pins]"

# The strongest gate drives the leaf buffer's wire.
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach gate [$block getInsts] {
    if {[string match *sdlclkp_* [[$gate getMaster] getName]]} { $gate swapMaster $strong }
}
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The tree is built over the gates and head buffers of each clock only, and
# its own latency balancing is left off, since every register has the same
# depth below them. Dummy loads added 950 cells and 10,000 um2 and changed no
# latency. Double-spaced clock wires cost tracks that the spine lacks, and
# the global router, failing to fit them, dropped them one net at a time.
# Buffers every 500 um along the top levels keep each stage's wire short.
# A buffer every 250 um put one more stage on the longest branches, and the
# insertion on the global route read 4.199 ns at ss, against 3.933 ns at
# 500 um with the same leaves.
clock_tree_synthesis -clk_nets {clk axi_clk} -sink_clustering_enable -sink_clustering_size 10 \
    -sink_clustering_max_diameter 200 -distance_between_buffers 500 -repair_clock_nets -no_insertion_delay \
    -dont_use_dummy_load -apply_ndr none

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

# Placement estimates take clock wire at its Steiner length, but the global
# router led some top-level clk nets around the busy spine and added up to
# 1.2 ns to their branches, while axi_clk's short tree in the north channel
# kept its estimate. The latency that one global route adds to each clock's
# groups on average is therefore measured here, and axi_clk's root is padded
# by the difference as well.
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set routed [clock_groups [clock_arrivals] $slow]
estimate_parasitics -placement
set offsets {}
dict for {key group} [clock_groups [clock_arrivals] $slow] {
    dict lappend offsets [dict get $group clock] \
        [expr {[mean [dict get $routed $key times]] - [mean [dict get $group times]]}]
}
set offsets [dict map {clock values} $offsets { mean $values }]
dict for {clock offset} $offsets {
    puts [format "global route adds %.3f ns to %s on average" [expr {$offset * 1e9}] $clock]
}

# The groups of both clocks are padded towards the 90th percentile of their
# mean arrivals at ss, so that a few late branches do not set every other
# branch's latency. axi_clk's tree is shallow, so its delay goes in at its
# root, by a step that each round learns from the one before. Each early clk
# group takes one buffer a round, because a step learned from a few buffers
# overshot by up to 0.9 ns, for three rounds at most, each from a legal
# placement, since legalizing moved a buffer by up to 240 um. More rounds
# added 500 to 1,600 buffers and filled the spine.
set tolerance  0.15e-9
set axi_step   0.20e-9
set total 0
for {set round 1} {$round <= 4} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set groups [clock_groups [clock_arrivals] $slow]
    set means  [dict map {key group} $groups { mean [dict get $group times] }]
    set sorted [lsort -real [dict values $means]]
    set spread [expr {([lindex $sorted end] - [lindex $sorted 0]) * 1e9}]
    if {$round == 1} {
        set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    }
    set padded 0

    # axi_clk at its root, by a step learned from the round before
    set axi_mean [mean [dict values [dict filter $means script {key value} {
        expr {[dict get $groups $key clock] eq "axi_clk"}
    }]]]
    if {[info exists axi_before] && $axi_count} {
        set gain [expr {($axi_mean - $axi_before) / $axi_count}]
        if {$gain > 0.05e-9} { set axi_step $gain }
    }
    set lag [expr {$target - $axi_mean + [dict get $offsets clk] - [dict get $offsets axi_clk]}]
    set axi_count [expr {$lag > $tolerance ? max(1, int($lag / $axi_step)) : 0}]
    set axi_before $axi_mean
    if {$axi_count} {
        set root_net [[$port_buffer(axi_clk) findITerm X] getNet]
        pad_clock [lmap iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }] $axi_count
        incr padded $axi_count
    }

    # clk, group by group
    if {$round > 1} {
        dict for {key group} $groups {
            if {[dict get $group clock] ne "clk"} continue
            if {$target - [dict get $means $key] < $tolerance} continue
            pad_clock [dict get $group pad] 1
            incr padded
        }
    }
    incr total $padded
    puts [format "round %d: %d groups, target %.3f ns, latest %.3f ns, group spread %.3f ns, %d buffers added" \
              $round [dict size $groups] [expr {$target * 1e9}] [expr {[lindex $sorted end] * 1e9}] $spread $padded]
    if {$round > 1 && !$padded} break
}
puts "clock pad buffers: $total"

# ---------------------------------------------------------------------------
# Antenna diodes at tree buffers
# ---------------------------------------------------------------------------

# A tree buffer's input wire can reach it as a long met3 piece that joins its
# driver only on met4. On the eighth pass nine clock nets were over the
# side-area ratio on met3 after detailed routing, each at a tree, pad or
# head buffer's input (the root net at 494.6 against 400), and the antenna
# stage's diodes routed two clk trunk nets again and made the clk tree 0.18
# ns later. A diode beside every such input, placed now, is routed with the
# tree from the start. A met3 piece over the ratio at a clkbuf_4 input
# (0.213 um2 of gate, 1.6 um2 of side area per um) is at least 53 um long,
# so inputs whose net spans less than 50 um get none. Leaf buffers are left
# out, since their nets start at a clock gate beside them.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set tree_diodes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    if {![string match clkbuf_* $name] && ![string match *clock_pad* $name] &&
        ![string match clock_head_* $name] && ![string match *_port_buffer* $name]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [terminal_spread [$net getITerms]] < 50} continue
    set diode [odb::dbInst_create $block $diode_master "clock_diode_$tree_diodes"]
    [$diode findITerm DIODE] connect $net
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    incr tree_diodes
}
puts "antenna diodes at tree buffer inputs: $tree_diodes"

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
