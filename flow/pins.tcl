# ---------------------------------------------------------------------------
# pins.tcl    ports by interface and die edge
# ---------------------------------------------------------------------------

source flow/open.tcl
open_stage $flow_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# microns of an odb coordinate
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# instances of one master, in index order
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# bus bits, most significant first
proc bus {name msb lsb} {
    set bits {}
    for {set i $msb} {$i >= $lsb} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}

# ---------------------------------------------------------------------------
# Landmarks
# ---------------------------------------------------------------------------

set west_north_y $die_height
set west_south_y 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] > $die_width / 4} continue
    if {[um [$box yMin]] > $die_height / 2} {
        set west_north_y [expr {min($west_north_y, [um [$box yMin]])}]
    } else {
        set west_south_y [expr {max($west_south_y, [um [$box yMax]])}]
    }
}

set error_table_east [um [[[lindex [instances_of sky130_sram_1kbyte_1rw1r_32x256_8] 0] getBBox] xMax]]

# ---------------------------------------------------------------------------
# West: cluster input and core control
# ---------------------------------------------------------------------------

# The cluster port faces the west end of the spine, with the clock and the
# reset in its middle.
set west_pins [concat [bus clu_data 79 40] clk rst_n clu_valid clu_frame clu_ready [bus clu_data 39 0]]
set_io_pin_constraint -pin_names $west_pins -group -order \
    -region [format "left:%.2f-%.2f" [expr {$west_south_y + 10}] [expr {$west_north_y - 10}]]

# ---------------------------------------------------------------------------
# East: coded output
# ---------------------------------------------------------------------------

# Upper half, starting at the middle of the edge, beside the framer
set east_pins [concat cod_valid cod_last cod_ready [bus cod_data 63 0]]
set_io_pin_constraint -pin_names $east_pins -group -order \
    -region [format "right:%.2f-%.2f" [expr {$die_height / 2 + 5}] [expr {$die_height / 2 + 160}]]

# ---------------------------------------------------------------------------
# North: register port
# ---------------------------------------------------------------------------

# The register port and its clock enter over the free east end of the north
# row, east of the error table, in this order from the west.
set axi_pins [concat axi_clk axi_rst_n \
    axi_awvalid axi_awready [bus axi_awaddr 15 0] \
    axi_wvalid axi_wready [bus axi_wdata 31 0] [bus axi_wstrb 3 0] \
    axi_bvalid axi_bready [bus axi_bresp 1 0] \
    axi_arvalid axi_arready [bus axi_araddr 15 0] \
    axi_rvalid axi_rready [bus axi_rdata 31 0] [bus axi_rresp 1 0]]

# The top row's rail lies on the die edge, and every met4 strap's via stack
# down to it puts met2 and met3 on the edge. On the sixth pass eight of these
# pins met such stacks and shorted to VDD. The pins therefore take every
# second met2 track westwards from 20 um short of the east corner, skipping
# each strap's width and 0.7 um on either side, and are placed one by one,
# since the placer keeps a group only within one run of free slots.
set keep_off   [expr {$strap_width / 2 + 0.7}]
set met2       [[ord::get_db_tech] findLayer met2]
lassign [[$block findTrackGrid $met2] getGridPatternX 0] track_origin - track_step
set slot_step  [expr {2 * $track_step}]
set slot       [expr {$track_origin + ((int(($die_width - 20) * $dbu) - $track_origin) / $slot_step) * $slot_step}]
set slots {}
while {[llength $slots] < [llength $axi_pins]} {
    set x [um $slot]
    set strap [expr {round(($x - $strap_offset) / ($strap_pitch / 2))}]
    if {abs($x - $strap_offset - $strap * $strap_pitch / 2) > $keep_off} {
        set slots [linsert $slots 0 $x]
    }
    set slot [expr {$slot - $slot_step}]
}
if {[lindex $slots 0] < $error_table_east + 20} {
    error "pins: the register port does not fit east of the error table"
}
foreach pin $axi_pins x $slots {
    place_pin -pin_name $pin -layer met2 -location [list $x $die_height] -pin_size {0.14 0.485} \
        -force_to_die_boundary
}
puts [format "register port pins from %.2f to %.2f um" [lindex $slots 0] [lindex $slots end]]

# ---------------------------------------------------------------------------
# South: scan
# ---------------------------------------------------------------------------

# Chains 0 to 7 cover the die in eighths from west to east, and chain 8 holds
# the register port's flops. The south edge strip holds no cells, so each
# chain's ports stand in the gap of the south row nearest the middle of its
# eighth (chain 8: of the register port), where their buffers can be placed.
set chain_x {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend chain_x [expr {$die_width * (2 * $chain + 1) / 16.0}]
}
lappend chain_x [expr {($error_table_east + $die_width) / 2.0}]

set south_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box yMax]] < $die_height / 2} {
        lappend south_boxes [list [um [$box xMin]] [um [$box xMax]]]
    }
}
set gaps {}
set west 0.0
foreach box [concat [lsort -real -index 0 $south_boxes] [list [list $die_width $die_width]]] {
    lassign $box x0 x1
    if {$x0 - $west > 10} { lappend gaps [expr {($west + $x0) / 2.0}] }
    set west $x1
}

proc nearest_gap {x} {
    global gaps
    set best [lindex $gaps 0]
    foreach gap $gaps {
        if {abs($gap - $x) < abs($best - $x)} { set best $gap }
    }
    return $best
}

set pins_by_gap {}
foreach x $chain_x chain {0 1 2 3 4 5 6 7 8} {
    dict lappend pins_by_gap [nearest_gap $x] "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict lappend pins_by_gap [nearest_gap [expr {$die_width / 2}]] scan_en
dict for {gap pins} $pins_by_gap {
    set_io_pin_constraint -pin_names $pins -group -order \
        -region [format "bottom:%.2f-%.2f" [expr {$gap - 12}] [expr {$gap + 12}]]
    puts [format "scan pins at %.2f um: %s" $gap [join $pins]]
}

# The bottom row's rail lies on the south edge in the same way, so the scan
# pins keep off the straps there too.
set excludes {}
for {set k 0} {$strap_offset + $k * $strap_pitch / 2 < $die_width} {incr k} {
    set x [expr {$strap_offset + $k * $strap_pitch / 2}]
    lappend excludes -exclude [format "bottom:%.2f-%.2f" [expr {max(0.0, $x - $keep_off)}] \
                                   [expr {min($die_width, $x + $keep_off)}]]
}

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks {*}$excludes

foreach pin {clk rst_n clu_data[0] cod_data[0] axi_rst_n scan_in[0] scan_out[8] scan_en} {
    set bterm [$block findBTerm $pin]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    puts [format "pin %-12s %8.2f %8.2f" $pin [um [$box xMin]] [um [$box yMin]]]
}

finish_stage 2_3_pins
