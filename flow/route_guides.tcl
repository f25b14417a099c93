# ---------------------------------------------------------------------------
# route_guides.tcl    route guides held to the box of a net's pins
# ---------------------------------------------------------------------------

# box_detours nets: each net whose global route leaves the box of its pins,
# widened by two gcells, is given that box instead, on every signal layer
# and between each pair of them, and the detailed router finds its tracks
# inside. Returns the nets that were boxed.
proc box_detours {nets} {
    set block  [ord::get_db_block]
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
        set x0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / $gcell - 2) * $gcell)}]
        set y0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / $gcell - 2) * $gcell)}]
        set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / $gcell + 3) * $gcell)}]
        set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / $gcell + 3) * $gcell)}]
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
