# ---------------------------------------------------------------------------
# widen.tcl    floorplan with a die 10% too wide
# ---------------------------------------------------------------------------

# Makes a bad input for the floorplan check from the built floorplan.
read_db build/flow/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
    [expr {[$die xMin] + round(1.1 * ([$die xMax] - [$die xMin]))}] [$die yMax]]
write_db build/flow/check/wide_outline.odb
