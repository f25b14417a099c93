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
