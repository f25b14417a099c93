# ---------------------------------------------------------------------------
# tcc_eco.limits.toml    port budgets of the east-bus revision
# ---------------------------------------------------------------------------

kind = "block"
kit  = "sky130hd"

# Included ahead of the base limits, so that for each port the first entry
# that matches, and binds, is one of these.

[[timing.port]]
name      = ["clu_*"]
modes     = ["func"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name      = ["cod_*"]
modes     = ["func"]
input_ns  = [0.0, 6.3]
output_ns = [0.0, 6.3]

# At most 3% of the base's standard cells may be added or moved. The frozen
# check gives the cells added, removed and moved against the base database,
# and the layout check counts the revision's placed standard cells without
# fill, decap and taps, so the base's count on the same terms is the
# revision's less what was added plus what was removed. The frozen check
# counted no antenna diode as added on the routed second pass, so the ECO's
# own check, which does, holds the same bound as well.
[[goal]]
figure = "eco_cells_changed_pct"
value  = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3.0
