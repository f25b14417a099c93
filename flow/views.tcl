# ---------------------------------------------------------------------------
# views.tcl    hand-off views of one corner
# ---------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow corner's clock latency.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views    build/flow/views
set handoff  $flow_dir/handoff
file mkdir $handoff

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty $views/${sram}_TT_1p8V_25C.lib
}
read_db $flow_dir/6_final.odb
source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/tcc_func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/6_final.spef
write_timing_model -library_name tcc_$corner $handoff/tcc_$corner.lib
puts "timing view written: $handoff/tcc_$corner.lib"

# ---------------------------------------------------------------------------
# Abstract, once
# ---------------------------------------------------------------------------

if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $handoff/tcc.lef
    file copy -force $flow_dir/6_final.v $flow_dir/6_final.spef constraints/tcc_func.sdc \
        constraints/tcc_shift.sdc constraints/tcc_flow.sdc $handoff
    puts "abstract written: $handoff/tcc.lef"
}
