# ---------------------------------------------------------------------------
# check_floorplan.tcl    placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

# openroad -exit -no_init scripts/check_floorplan.tcl
#   CHECK_PLACED     placed or globally placed database (build/flow/3_place.odb)
#   CHECK_FLOORPLAN  database at the start of placement (build/flow/2_floorplan.odb)
#   CHECK_PENDING    list of open items (signoff/pending)

source flow/open.tcl
source flow/spine.tcl

set placed_file    [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$flow_dir/3_place.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$flow_dir/2_floorplan.odb"}]
foreach file [list $placed_file $floorplan_file] {
    if {![file exists $file]} {
        puts "FAIL input: $file is missing"
        exit 1
    }
}
open_stage $placed_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set passed 0
set failed 0
set open   0

# Misses of this check that stand in signoff/pending are printed as open and
# do not fail it, as a listed miss does not fail sign-off. A listed item that
# passes fails the check, so that its row is removed.
set pending [dict create]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set file [open $pending_file]
foreach line [split [read $file] \n] {
    if {[regexp {^([a-z_-]+)\s} $line -> key]} { dict set pending $key 0 }
}
close $file

# check item condition message
proc check {item condition message} {
    global passed failed open pending
    if {$condition} {
        incr passed
        puts "pass $item: $message"
    } elseif {[dict exists $pending $item]} {
        incr open
        dict set pending $item 1
        puts "OPEN $item: $message (listed in $::pending_file)"
    } else {
        incr failed
        puts "FAIL $item: $message"
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set utilization_target    0.46
set utilization_tolerance 0.01
set halo                  5.0
set edge_clearance        10.0
set least_channel         20.0
set top_edge_pitch        6.9
set top_edge_offset       0.8
set site_width            0.46

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
check outline [expr {abs($die_width / $die_height - 2.0) < 0.002}] \
    [format "die %.2f x %.2f um, aspect %.4f (2:1)" $die_width $die_height [expr {$die_width / $die_height}]]
check outline [expr {[$core xMin] == [$die xMin] && [$core yMin] == [$die yMin] &&
                     [$die xMax] - [$core xMax] < $site_width * $dbu &&
                     [$die yMax] - [$core yMax] < 2.72 * $dbu}] \
    "core fills the die to within a site and a row"

# The plan's utilization is taken at the start of placement.
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_file
set start_block [[$start getChip] getBlock]
set cell_area  0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set start_core [$start_block getCoreArea]
set core_area [expr {double([$start_core xMax] - [$start_core xMin]) * ([$start_core yMax] - [$start_core yMin]) / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of the core less the macros at the start of placement (46 +- 1)" [expr {100 * $utilization}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

set track_stores [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
set error_table  [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
set lanes        [instances_of sky130_sram_1kbyte_1rw1r_8x1024_8]
check macros [expr {[llength $track_stores] == 3 && [llength $error_table] == 1 && [llength $lanes] == 3}] \
    "[llength $track_stores] track stores, [llength $error_table] error table, [llength $lanes] lanes"

set expected_rows [list \
    north [list [lindex $track_stores 0] MX [lindex $track_stores 1] MX [lindex $error_table 0] R0] \
    south [list [lindex $track_stores 2] R0 [lindex $lanes 0] R0 [lindex $lanes 1] R0 [lindex $lanes 2] R0]]

set all_macros {}
foreach {side row} $expected_rows {
    set west_edge [$die xMin]
    foreach {inst orient} $row {
        if {$inst eq ""} continue
        lappend all_macros $inst
        set name [$inst getName]
        set box  [$inst getBBox]
        set north [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2}]
        check macro_rows [expr {$north == ($side eq "north")}] "$name in the $side row"
        check macro_orientation [expr {[$inst getOrient] eq $orient}] "$name is [$inst getOrient], $orient expected"
        check macro_legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
            "$name is [$inst getPlacementStatus]"
        check macro_legal [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                                 [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] "$name inside the die"
        check macro_legal [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] "$name on the manufacturing grid"
        check macro_legal [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu) == 0}] \
            "$name west edge on the site grid"
        set top [um [$box yMax]]
        set off_grid [expr {abs(($top - $top_edge_offset) / $top_edge_pitch - round(($top - $top_edge_offset) / $top_edge_pitch))}]
        check macro_legal [expr {$off_grid * $top_edge_pitch < 0.002}] \
            [format "%s top edge %.2f um on 6.9 k + 0.8" $name $top]
        set clearance [expr {$side eq "north" ? [um [expr {[$die yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$die yMin]}]]}]
        check macro_keepout [expr {$clearance >= $edge_clearance}] \
            [format "%s %.2f um off the %s edge" $name $clearance $side]
        set gap [um [expr {[$box xMin] - $west_edge}]]
        set least $least_channel
        check macro_keepout [expr {$gap >= $least}] [format "%s channel to the west %.2f um (at least %.0f)" $name $gap $least]
        set west_edge [$box xMax]
    }
    set gap [um [expr {[$die xMax] - $west_edge}]]
    check macro_keepout [expr {$gap >= $least_channel}] [format "%s row ends %.2f um from the east edge" $side $gap]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Rows are cut around the halos, so a legal cell never enters one. Before
# legalization cells still overlap the macros by the placer's overflow, so
# they are judged only once they stand on the rows.
set halo_dbu [expr {round($halo * $dbu)}]
proc in_keepout {x0 y0 x1 y1} {
    global all_macros halo_dbu
    foreach macro $all_macros {
        set keep [$macro getBBox]
        if {$x1 > [$keep xMin] - $halo_dbu && $x0 < [$keep xMax] + $halo_dbu &&
            $y1 > [$keep yMin] - $halo_dbu && $y0 < [$keep yMax] + $halo_dbu} { return 1 }
    }
    return 0
}
set rows_in 0
set row_heights {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_heights [$box yMin] 1
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr rows_in }
}
check halo [expr {$rows_in == 0}] "$rows_in rows within $halo um of a macro"

set off_rows 0
set intruders 0
set first_intruder ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {![dict exists $row_heights [$box yMin]]} { incr off_rows }
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr intruders
        if {$first_intruder eq ""} { set first_intruder [$inst getName] }
    }
}
if {$off_rows} {
    puts "note: $off_rows cells are not yet on rows, so cells in the halos ($intruders) are not judged"
} else {
    check halo [expr {$intruders == 0}] "$intruders cells within $halo um of a macro $first_intruder"
}

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
check channel_blockages [expr {$soft >= 8}] "$soft soft blockages over the narrow channels"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set error_table_east [um [[[lindex $error_table 0] getBBox] xMax]]
set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    foreach shape [[lindex $pins 0] getBoxes] { dict set pin_layers [[$shape getTechLayer] getName] 1 }
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set west  [expr {$x0 <= [um [$die xMin]]}]
    set east  [expr {$x1 >= [um [$die xMax]]}]
    set south [expr {$y0 <= [um [$die yMin]]}]
    set north [expr {$y1 >= [um [$die yMax]]}]
    if {[regexp {^(clu_|clk$|rst_n$)} $name]} {
        set good $west
    } elseif {[regexp {^cod_} $name]} {
        set good [expr {$east && $y0 >= $die_height / 2}]
    } elseif {[regexp {^axi_} $name]} {
        set good [expr {$north && $x0 >= $error_table_east}]
    } elseif {[regexp {^scan_} $name]} {
        set good $south
    } else {
        set good 0
    }
    if {!$good} { lappend misplaced $name }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
    "clu, clk, rst_n west; cod east upper half; axi north east of the error table; scan south [lrange $misplaced 0 9]"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set allowed {met1 met2 met3 met4}
check routing_layers [expr {[llength [lmap layer [dict keys $pin_layers] {
    if {$layer in $allowed} continue; set layer }]] == 0}] "signal pins on [lsort [dict keys $pin_layers]]"
set signal_range [split $signal_layers -]
set clock_range  [split $clock_layers -]
check routing_layers [expr {[lindex $signal_range 0] in $allowed && [lindex $signal_range 1] in $allowed &&
                            [lindex $clock_range 0] in $allowed && [lindex $clock_range 1] in $allowed}] \
    "flow settings route signals on $signal_layers and clocks on $clock_layers"
set met5_signal {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[[$shape getTechLayer] getName] eq "met5"} { lappend met5_signal [$net getName] }
        }
    }
}
check routing_layers [expr {[llength $met5_signal] == 0}] "met5 carries supplies only [lrange $met5_signal 0 4]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# driver of a net, through buffers
proc driver_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)[a-z0-9]*_} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none ""]
}

set flop_clock [dict create]
foreach clock {clk axi_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set flop_clock [sta::sta_to_db_inst $cell] $clock
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set chained [dict create]
set chain_count 0
for {set chain 0} {$chain < 9} {incr chain} {
    set clock [expr {$chain < 8 ? "clk" : "axi_clk"}]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lassign [driver_of [expr {$scan_out eq "NULL" ? "NULL" : [$scan_out getNet]}]] kind from
    set length 0
    set wrong_clock 0
    set broken ""
    while {$kind eq "pin"} {
        set inst [$from getInst]
        if {[[$from getMTerm] getName] ne "Q" || ![regexp {__s(e)?df} [[$inst getMaster] getName]] ||
            [dict exists $chained $inst]} {
            set broken "at [$inst getName]"
            break
        }
        dict set chained $inst $chain
        incr length
        if {![dict exists $flop_clock $inst] || [dict get $flop_clock $inst] ne $clock} { incr wrong_clock }
        lassign [driver_of [[$inst findITerm SCD] getNet]] kind from
    }
    set complete [expr {$broken eq "" && $kind eq "port" && $from eq "scan_in\[$chain\]"}]
    if {$complete} { incr chain_count }
    check scan_chains [expr {$complete && $length > 0 && $wrong_clock == 0}] \
        "chain $chain from scan_in\[$chain\] to scan_out\[$chain\]: $length flops on $clock, $wrong_clock on another clock $broken"
}
check scan_chains [expr {$chain_count == 9 && [dict size $chained] == [llength $scan_flops]}] \
    "$chain_count chains hold [dict size $chained] of [llength $scan_flops] scan flops"

set flops_without 0
foreach inst $scan_flops {
    if {![regexp {^port scan_en$} [driver_of [[$inst findITerm SCE] getNet]]]} { incr flops_without }
}
set gates 0
set gates_without 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}} continue
    incr gates
    if {![regexp {^port scan_en$} [driver_of [[$inst findITerm SCE] getNet]]]} { incr gates_without }
}
check scan_enable [expr {$flops_without == 0 && $gates_without == 0}] \
    "scan_en reaches every scan flop ($flops_without missing) and every clock gate's SCE ($gates_without of $gates missing)"
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {__e?df[a-z]+_[0-9]$} [[$inst getMaster] getName]]} { incr plain_flops }
}
check scan_chains [expr {$plain_flops == 0}] "$plain_flops flip-flops without scan"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set figures [area_figures]
puts [format "note: placed cells %.0f um2, %.1f%% of the core less the macros; spine density %.1f%% (95th percentile bin %.1f%%)" \
    [dict get $figures cell_area] [expr {100 * [dict get $figures utilization]}] \
    [expr {100 * [dict get $figures spine_density]}] [expr {100 * [dict get $figures spine_p95]}]]

foreach item {utilization outline macros macro_rows macro_orientation macro_legal macro_keepout halo
              channel_blockages pin_sides routing_layers scan_chains scan_enable} {
    if {[dict exists $pending $item] && ![dict get $pending $item]} {
        incr failed
        puts "FAIL $item: listed in $pending_file, but nothing under it fails"
    }
}

puts "floorplan check: $passed passed, $failed failed, $open open"
exit [expr {$failed ? 1 : 0}]
