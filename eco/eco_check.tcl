# ---------------------------------------------------------------------------
# eco_check.tcl    east-bus pins and changed cells of the revision
# ---------------------------------------------------------------------------

set eco_odb  [expr {[info exists ::env(ECO_ODB)]  ? $::env(ECO_ODB)  : "build/eco/6_final.odb"}]
set base_odb [expr {[info exists ::env(BASE_ODB)] ? $::env(BASE_ODB) : "build/flow/6_final.odb"}]
foreach file [list $eco_odb $base_odb] {
    if {![file exists $file]} {
        puts "ECO CHECK FAIL: $file is missing"
        exit 1
    }
}

read_db $eco_odb
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_odb
set base_block [[$base_db getChip] getBlock]
set failures 0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every coded-output port on the east edge, below its middle, in the base's
# order from south to north
proc east_bus {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        if {![string match cod_* [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pins [list [$bterm getName] [$box xMax] [$box yMin] [$box yMax]]
    }
    return [lsort -integer -index 2 $pins]
}

set die [$block getDieArea]
set eco_pins  [east_bus $block]
set base_pins [east_bus $base_block]
if {[llength $eco_pins] != 67} {
    puts "ECO CHECK FAIL: [llength $eco_pins] coded-output ports, not 67"
    incr failures
}
set wrong 0
foreach pin $eco_pins {
    lassign $pin name x_max y_min y_max
    if {$x_max != [$die xMax] || 2 * $y_max > [$die yMax]} {
        incr wrong
        puts [format "pin %-14s at %.2f %.2f um, not on the lower half of the east edge" \
                  $name [expr {$x_max / 1000.0}] [expr {$y_min / 1000.0}]]
    }
}
if {$wrong} {
    puts "ECO CHECK FAIL: $wrong coded-output pins off the lower half of the east edge"
    incr failures
}
if {[lmap pin $eco_pins { lindex $pin 0 }] ne [lmap pin $base_pins { lindex $pin 0 }]} {
    puts "ECO CHECK FAIL: the coded-output pins are not in the base's order"
    incr failures
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# ECO_CHECK_FAULT=macro moves one SRAM by a site in memory, so that the check
# is seen to fail.
if {[info exists ::env(ECO_CHECK_FAULT)] && $::env(ECO_CHECK_FAULT) eq "macro"} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 460}] $y
        break
    }
}

# Every SRAM of the base at its origin and orientation
set sram_count 0
foreach base_inst [$base_block getInsts] {
    if {![[$base_inst getMaster] isBlock]} continue
    incr sram_count
    set inst [$block findInst [$base_inst getName]]
    if {$inst eq "NULL"} {
        puts "ECO CHECK FAIL: SRAM [$base_inst getName] is missing"
        incr failures
    } elseif {[$inst getLocation] ne [$base_inst getLocation] || [$inst getOrient] ne [$base_inst getOrient]} {
        puts "ECO CHECK FAIL: SRAM [$base_inst getName] moved or turned"
        incr failures
    }
}
puts [format "%-36s %8d" "SRAMs compared with the base" $sram_count]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Standard cells by name, without fill, taps and decap
proc logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
        if {[string match *__decap_* [$master getName]]} continue
        dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set base_cells [logic_cells $base_block]
set added 0
set moved 0
dict for {name place} [logic_cells $block] {
    if {![dict exists $base_cells $name]} {
        incr added
    } elseif {$place ne [dict get $base_cells $name]} {
        incr moved
    }
}
set bound [expr {[dict size $base_cells] * 3 / 100}]
puts [format "%-36s %8d" "standard cells in the base" [dict size $base_cells]]
puts [format "%-36s %8d" "cells added" $added]
puts [format "%-36s %8d" "cells moved" $moved]
puts [format "%-36s %8d" "added and moved, bound 3%" $bound]
if {$added + $moved > $bound} {
    puts "ECO CHECK FAIL: [expr {$added + $moved}] cells added or moved, over $bound"
    incr failures
}

if {$failures} {
    exit 1
}
puts "ECO CHECK PASS: [llength $eco_pins] pins on the lower half of the east edge, [expr {$added + $moved}] cells added or moved"
