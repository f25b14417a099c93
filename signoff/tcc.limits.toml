# ---------------------------------------------------------------------------
# tcc.limits.toml    track-model cluster compressor sign-off limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 74000

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# ---------------------------------------------------------------------------
# Electrical and layer limits
# ---------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Each SRAM is taken at 4 mW for static IR drop.
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 24.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.36]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["clu_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["cod_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 6.0]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# Cycles per bin per lane on the sustained workload; 1.0 is one cluster
# every 20/N cycles at a mean of 20 bins per cluster.
[[goal]]
figure = "cycles_per_lane_bin"
value  = "bench_cycles_per_cluster * bench_lanes / bench_bins_per_cluster"
max    = 1.0

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Fixed at RTL freeze: 2,246.64 x 1,123.36 um, 2:1, 46% starting utilization
# of the area outside the SRAM footprints (403,348 um2 of scan-inserted cells,
# 1,654,148 um2 of SRAMs). The band only absorbs grid snapping.
[[goal]]
figure = "die_area_um2"
min    = 2520000
max    = 2524000
