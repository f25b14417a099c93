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
# nets may use every signal layer: held to met3 and met4, the global router
# led top-level clock nets through the edge strips around the busy spine, at
# up to three times their length.
set signal_layers met1-met4
set clock_layers  met1-met4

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
