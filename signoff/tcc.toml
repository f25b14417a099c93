# ---------------------------------------------------------------------------
# tcc.toml    sign-off configuration of the compressor
# ---------------------------------------------------------------------------

include = "signoff/tcc.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/flow/orfs/results/sky130hd/tcc/base/1_2_yosys.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcc_shift.sdc"]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# Run-time views made by flow/sram_views.sh: the LEF with antenna gate area on
# every input, the Liberty without the 0.04 ns limit on address and mask pins.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib   = { typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib   = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds"
lib   = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# The kit gives the address and mask pins a 0.04 ns transition limit that no
# cell meets. They are held to the constraints' 0.5 ns instead, the SRAM
# library's default for its other inputs.
[[timing.macro_pin]]
name   = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the kit's 0.04 ns limit on SRAM address and mask pins is met by no cell; held to the SDC's 0.5 ns"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by its scan twin and stitches nine chains after synthesis"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "tcc_frame_control"
text   = ["default:"]
reason = "the state register only ever takes the ten named codes, so no input reaches the default arm"

[[coverage.exclude]]
module = "tcc_track_loop"
text   = ["end else if (flag_set & (head_track[8 : 5] == group)) begin"]
reason = "a flag group's clock runs only when reset, frame_start or a flag set in that group opens its gate, so the arm with neither is reached in scan shift alone"
