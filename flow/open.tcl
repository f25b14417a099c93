# ---------------------------------------------------------------------------
# open.tcl    views, design and constraints of a stage
# ---------------------------------------------------------------------------

set flow_dir  [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform  $::env(FLOW_HOME)/platforms/sky130hd
set kit_libs  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views     build/flow/views
set srams     {sky130_sram_2kbyte_1rw1r_32x512_8
               sky130_sram_1kbyte_1rw1r_32x256_8
               sky130_sram_1kbyte_1rw1r_8x1024_8}

# Signals route on met1 to met4, since met5 carries the supply straps. Clock
# nets keep to met3 and met4, whose resistance is a sixth of met1's and
# met2's. Allowed onto met1 and met2, the clock's root net took 0.71 pF on the
# global route of a 1.7 mm span, and the tree spread by 1.15 ns, against
# 0.52 ns on met3 and met4.
set signal_layers met1-met4
set clock_layers  met3-met4

# Placement estimates signal wires as met1 from the platform's figures. On
# the global route of the second pass the wire capacitance of the same nets
# read 1.51 times the estimate in lane 2 (700 nets) and 1.41 times in the
# track loop (530 nets), so placement and tree repair see the estimate scaled
# by 1.45.
set signal_wire_scale 1.45

# met4 straps of the power grid, centred at the offset (VSS) and half a
# pitch on (VDD). Where a strap meets a rail at the die edge, its via stack
# reaches the edge on met2 and met3, so the pin stage keeps pins off it.
set strap_width  1.60
set strap_pitch  27.14
set strap_offset 13.57

# The constraints relax the scan enable's setup in the flow's stages only.
set ::flow_stage 1

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff_n40C_1v95 $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The SRAMs have a typical view only, read at both corners.
foreach sram $srams {
    read_liberty -corner ss_100C_1v60 $views/${sram}_TT_1p8V_25C.lib
    read_liberty -corner ff_n40C_1v95 $views/${sram}_TT_1p8V_25C.lib
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# open_stage netlist.v | stage.odb
proc open_stage {source} {
    global platform views srams
    if {[file extension $source] eq ".v"} {
        read_lef $platform/lef/sky130_fd_sc_hd.tlef
        read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
        foreach sram $srams { read_lef $views/$sram.lef }
        read_verilog $source
        link_design tcc
    } else {
        read_db $source
    }
    read_sdc constraints/tcc_flow.sdc
    source $platform/setRC.tcl
    global signal_wire_scale
    set_wire_rc -signal -resistance 8.929e-04 -capacitance [expr {1.72375e-04 * $signal_wire_scale}]
    global signal_layers clock_layers
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
    set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
}

# finish_stage name: database and log marker
proc finish_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    puts "stage $name written"
}
