# ---------------------------------------------------------------------------
# route_guides.tcl    route guides held to the box of a net's pins
# ---------------------------------------------------------------------------

# box_detours nets: each net whose global route leaves the box of its pins,
# widened by two gcells, is given that box instead, on every signal layer
# and between each pair of them, and the detailed router finds its tracks
# inside. Returns the nets that were boxed.
#
# A net whose pins' box meets an SRAM keeps the router's guides, because the
# box would lead it over the macro, where met1 to met3 are blocked. On the
# eighth pass a track store write-data net from a register above bank 2 to
# its pin on the macro's south edge was held to such a box and shorted the
# macro and its supply in 38 of the repair stage's last 130 markers.
proc box_detours {nets} {
    set block  [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set gcells [[$block getGCellGrid] getGridX]
    set gcell  [expr {[lindex $gcells 1] - [lindex $gcells 0]}]
    set die    [$block getDieArea]
    set tech   [[ord::get_db] getTech]
    set metals [lmap name {li1 met1 met2 met3 met4} { $tech findLayer $name }]
    set boxed  {}
    foreach net $nets {
        set boxes {}
        foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
        foreach bterm [$net getBTerms] { lappend boxes [[lindex [$bterm getBPins] 0] getBBox] }
        set px0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set py0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
        set px1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set py1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        set over_macro 0
        foreach macro $macros {
            if {$px0 < [$macro xMax] && [$macro xMin] < $px1 && $py0 < [$macro yMax] && [$macro yMin] < $py1} {
                set over_macro 1
            }
        }
        if {$over_macro} continue
        set x0 [expr {max([$die xMin], ($px0 / $gcell - 2) * $gcell)}]
        set y0 [expr {max([$die yMin], ($py0 / $gcell - 2) * $gcell)}]
        set x1 [expr {min([$die xMax], ($px1 / $gcell + 3) * $gcell)}]
        set y1 [expr {min([$die yMax], ($py1 / $gcell + 3) * $gcell)}]
        set detour 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} { set detour 1 }
        }
        if {!$detour} continue
        $net clearGuides
        foreach lower [lrange $metals 0 end-1] upper [lrange $metals 1 end] {
            odb::dbGuide_create $net $lower $upper [odb::new_Rect $x0 $y0 $x1 $y1] 0
            odb::dbGuide_create $net $upper $upper [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        lappend boxed $net
    }
    return $boxed
}
