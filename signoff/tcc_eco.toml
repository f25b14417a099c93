# ---------------------------------------------------------------------------
# tcc_eco.toml    sign-off configuration of the east-bus revision
# ---------------------------------------------------------------------------

include = ["signoff/tcc_eco.limits.toml", "signoff/tcc.limits.toml"]
design  = "design.json"

# About 60,000 cells and seven SRAMs: every tool gets four times its time-out.
patience = 4

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

# The RTL is unchanged, so the final netlist is proved against the base's
# synthesized netlist.
[files]
synth = "build/flow/orfs/results/sky130hd/tcc/base/1_2_yosys.v"
odb   = "$eco_dir/6_final.odb"
gds   = "$eco_dir/6_final.gds"

# A trial build elsewhere is judged with -D eco_dir=FOLDER.
[vars]
eco_dir = "build/eco"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcc_eco_func.sdc"]

# Scan shift keeps a quarter of its period on every port.
[[mode]]
name = "shift"
sdc  = ["constraints/tcc_shift.sdc"]

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

# The revision starts from the routed base. Its pins move and its port
# buffers and fill are placed again, so pins and placement are not held.
[frozen]
start = "build/flow/6_final.odb"
keep  = ["ports", "logic", "clock_tree", "pin_order", "outline"]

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
# cell meets. The run-time Liberty holds them to 0.5 ns instead, the SRAM
# library's default for its other inputs.
[[timing.macro_pin]]
name   = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the kit's 0.04 ns limit on SRAM address and mask pins is met by no cell; the run-time Liberty holds them to the library's 0.5 ns default"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "addresses are byte addresses and every register is a whole 32-bit word, so bits 1:0 are ignored (Interface Specification, section 7.1)"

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
text   = ["end else if (flag_set & (flag_track[8 : 5] == group)) begin"]
reason = "a flag group's clock runs only when reset, frame_start or a flag set in that group opens its gate, so the arm with neither is reached in scan shift alone"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The base's feed points, generated by scripts/power/power_sources.tcl from
# the power grid of flow/pdn.tcl: every met5 strap is fed at both of its ends,
# as the concentrator's ring feeds it.
[power]
sources.VDD = [
    ["met5", 0.80, 1115.20],
    ["met5", 2245.84, 1115.20],
    ["met5", 0.80, 1088.00],
    ["met5", 2245.84, 1088.00],
    ["met5", 0.80, 1060.80],
    ["met5", 2245.84, 1060.80],
    ["met5", 0.80, 1033.60],
    ["met5", 2245.84, 1033.60],
    ["met5", 0.80, 1006.40],
    ["met5", 2245.84, 1006.40],
    ["met5", 0.80, 979.20],
    ["met5", 2245.84, 979.20],
    ["met5", 0.80, 952.00],
    ["met5", 2245.84, 952.00],
    ["met5", 0.80, 924.80],
    ["met5", 2245.84, 924.80],
    ["met5", 0.80, 897.60],
    ["met5", 2245.84, 897.60],
    ["met5", 0.80, 870.40],
    ["met5", 2245.84, 870.40],
    ["met5", 0.80, 843.20],
    ["met5", 2245.84, 843.20],
    ["met5", 0.80, 816.00],
    ["met5", 2245.84, 816.00],
    ["met5", 0.80, 788.80],
    ["met5", 2245.84, 788.80],
    ["met5", 0.80, 761.60],
    ["met5", 2245.84, 761.60],
    ["met5", 0.80, 734.40],
    ["met5", 2245.84, 734.40],
    ["met5", 0.80, 707.20],
    ["met5", 2245.84, 707.20],
    ["met5", 0.80, 680.00],
    ["met5", 2245.84, 680.00],
    ["met5", 0.80, 652.80],
    ["met5", 2245.84, 652.80],
    ["met5", 0.80, 625.60],
    ["met5", 2245.84, 625.60],
    ["met5", 0.80, 598.40],
    ["met5", 2245.84, 598.40],
    ["met5", 0.80, 571.20],
    ["met5", 2245.84, 571.20],
    ["met5", 0.80, 544.00],
    ["met5", 2245.84, 544.00],
    ["met5", 0.80, 516.80],
    ["met5", 2245.84, 516.80],
    ["met5", 0.80, 489.60],
    ["met5", 2245.84, 489.60],
    ["met5", 0.80, 462.40],
    ["met5", 2245.84, 462.40],
    ["met5", 0.80, 435.20],
    ["met5", 2245.84, 435.20],
    ["met5", 0.80, 408.00],
    ["met5", 2245.84, 408.00],
    ["met5", 0.80, 380.80],
    ["met5", 2245.84, 380.80],
    ["met5", 0.80, 353.60],
    ["met5", 2245.84, 353.60],
    ["met5", 0.80, 326.40],
    ["met5", 2245.84, 326.40],
    ["met5", 0.80, 299.20],
    ["met5", 2245.84, 299.20],
    ["met5", 0.80, 272.00],
    ["met5", 2245.84, 272.00],
    ["met5", 0.80, 244.80],
    ["met5", 2245.84, 244.80],
    ["met5", 0.80, 217.60],
    ["met5", 2245.84, 217.60],
    ["met5", 0.80, 190.40],
    ["met5", 2245.84, 190.40],
    ["met5", 0.80, 163.20],
    ["met5", 2245.84, 163.20],
    ["met5", 0.80, 136.00],
    ["met5", 2245.84, 136.00],
    ["met5", 0.80, 108.80],
    ["met5", 2245.84, 108.80],
    ["met5", 0.80, 81.60],
    ["met5", 2245.84, 81.60],
    ["met5", 0.80, 54.40],
    ["met5", 2245.84, 54.40],
    ["met5", 0.80, 27.20],
    ["met5", 2245.84, 27.20]]
sources.VSS = [
    ["met5", 0.80, 1101.60],
    ["met5", 2245.84, 1101.60],
    ["met5", 0.80, 1074.40],
    ["met5", 2245.84, 1074.40],
    ["met5", 0.80, 1047.20],
    ["met5", 2245.84, 1047.20],
    ["met5", 0.80, 1020.00],
    ["met5", 2245.84, 1020.00],
    ["met5", 0.80, 992.80],
    ["met5", 2245.84, 992.80],
    ["met5", 0.80, 965.60],
    ["met5", 2245.84, 965.60],
    ["met5", 0.80, 938.40],
    ["met5", 2245.84, 938.40],
    ["met5", 0.80, 911.20],
    ["met5", 2245.84, 911.20],
    ["met5", 0.80, 884.00],
    ["met5", 2245.84, 884.00],
    ["met5", 0.80, 856.80],
    ["met5", 2245.84, 856.80],
    ["met5", 0.80, 829.60],
    ["met5", 2245.84, 829.60],
    ["met5", 0.80, 802.40],
    ["met5", 2245.84, 802.40],
    ["met5", 0.80, 775.20],
    ["met5", 2245.84, 775.20],
    ["met5", 0.80, 748.00],
    ["met5", 2245.84, 748.00],
    ["met5", 0.80, 720.80],
    ["met5", 2245.84, 720.80],
    ["met5", 0.80, 693.60],
    ["met5", 2245.84, 693.60],
    ["met5", 0.80, 666.40],
    ["met5", 2245.84, 666.40],
    ["met5", 0.80, 639.20],
    ["met5", 2245.84, 639.20],
    ["met5", 0.80, 612.00],
    ["met5", 2245.84, 612.00],
    ["met5", 0.80, 584.80],
    ["met5", 2245.84, 584.80],
    ["met5", 0.80, 557.60],
    ["met5", 2245.84, 557.60],
    ["met5", 0.80, 530.40],
    ["met5", 2245.84, 530.40],
    ["met5", 0.80, 503.20],
    ["met5", 2245.84, 503.20],
    ["met5", 0.80, 476.00],
    ["met5", 2245.84, 476.00],
    ["met5", 0.80, 448.80],
    ["met5", 2245.84, 448.80],
    ["met5", 0.80, 421.60],
    ["met5", 2245.84, 421.60],
    ["met5", 0.80, 394.40],
    ["met5", 2245.84, 394.40],
    ["met5", 0.80, 367.20],
    ["met5", 2245.84, 367.20],
    ["met5", 0.80, 340.00],
    ["met5", 2245.84, 340.00],
    ["met5", 0.80, 312.80],
    ["met5", 2245.84, 312.80],
    ["met5", 0.80, 285.60],
    ["met5", 2245.84, 285.60],
    ["met5", 0.80, 258.40],
    ["met5", 2245.84, 258.40],
    ["met5", 0.80, 231.20],
    ["met5", 2245.84, 231.20],
    ["met5", 0.80, 204.00],
    ["met5", 2245.84, 204.00],
    ["met5", 0.80, 176.80],
    ["met5", 2245.84, 176.80],
    ["met5", 0.80, 149.60],
    ["met5", 2245.84, 149.60],
    ["met5", 0.80, 122.40],
    ["met5", 2245.84, 122.40],
    ["met5", 0.80, 95.20],
    ["met5", 2245.84, 95.20],
    ["met5", 0.80, 68.00],
    ["met5", 2245.84, 68.00],
    ["met5", 0.80, 40.80],
    ["met5", 2245.84, 40.80],
    ["met5", 0.80, 13.60],
    ["met5", 2245.84, 13.60]]
