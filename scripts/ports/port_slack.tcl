# ---------------------------------------------------------------------------
# port_slack.tcl    port path slack against the base and revision budgets
# ---------------------------------------------------------------------------

# PORT_ODB=... PORT_SPEF=... openroad -exit -no_init scripts/ports/port_slack.tcl
# Times the cluster input and coded output ports at ss_100C_1v60 in mode func
# and prints each group's worst setup slack and the slack left after the
# revision's tighter budgets (1.2 ns more on clu_*, 1.3 ns more on cod_*).

set corner ss_100C_1v60
set views  build/flow/views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty $views/${sram}_TT_1p8V_25C.lib
}
read_db $::env(PORT_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/tcc_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
    read_spef $::env(PORT_SPEF)
    set parasitics "extracted ($::env(PORT_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# worst setup slack over the paths of one group, in ns
proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "no path for $args" }
    return [get_property [lindex $paths 0] slack]
}

puts "port slack at $corner, mode func, parasitics $parasitics"
puts [format "%-34s %10s %10s %12s" group budget slack "after revision"]
set failed 0
foreach {name budget extra args} [list \
        "clu_* inputs to registers"  4.2 1.2 [list -from [get_ports {clu_valid clu_frame clu_data[*]}]] \
        "registers to clu_ready"     4.2 1.2 [list -to [get_ports clu_ready]] \
        "cod_ready to registers"     5.0 1.3 [list -from [get_ports cod_ready]] \
        "registers to cod_* outputs" 5.0 1.3 [list -to [get_ports {cod_valid cod_last cod_data[*]}]]] {
    set slack [worst {*}$args]
    set left [expr {$slack - $extra}]
    puts [format "%-34s %8.1f ns %7.3f ns %9.3f ns" $name $budget $slack $left]
    if {$left < 0} { incr failed }
}
puts [expr {$failed ? "port slack: $failed groups short of the revision's budgets" : "port slack: every group keeps the revision's margin"}]
