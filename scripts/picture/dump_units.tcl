# ---------------------------------------------------------------------------
# dump_units.tcl    instance boxes by unit for the layout picture
# ---------------------------------------------------------------------------

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out [format "die 0 %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Unit from the instance name: macros, then the module path of each cell
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[regexp {^g_lane\\?\[([0-9])\\?\]} $name -> lane]} {
        set unit "lane$lane"
    } elseif {[regexp {^(u_track_loop|u_front_end|u_framer|u_register_core|u_axi_slave|u_frame_control)} $name -> top]} {
        set unit $top
    } elseif {[string match "*TAP*" [$master getName]] || [string match "*tap*" [$master getName]]} {
        continue
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $out [format "%s %d %d %d %d" $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $out
