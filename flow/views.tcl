# ---------------------------------------------------------------------------
# views.tcl    hand-off views of a final database
# ---------------------------------------------------------------------------

set kind     $::env(VIEW_KIND)
set handoff  $::env(VIEW_DIR)
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views    build/flow/views
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8
              sky130_sram_1kbyte_1rw1r_32x256_8
              sky130_sram_1kbyte_1rw1r_8x1024_8}
file mkdir $handoff

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ---------------------------------------------------------------------------
# Corners and design
# ---------------------------------------------------------------------------

# Each timing view is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's clock latency. Only
# the constraints are resolved with every corner loaded.
if {$kind eq "constraints"} {
    set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
} elseif {$kind eq "abstract"} {
    set corners {}
} else {
    set corners [list $::env(VIEW_CORNER)]
}

if {[llength $corners]} {
    define_corners {*}$corners
}
foreach corner $corners {
    read_liberty -corner $corner $kit_libs/sky130_fd_sc_hd__$corner.lib

    # The SRAMs have a typical view only, read at every corner.
    foreach sram $srams {
        read_liberty -corner $corner $views/${sram}_TT_1p8V_25C.lib
    }
}
read_db $::env(VIEW_DB)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

if {$kind eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff/tcc.lef
    puts "abstract written: $handoff/tcc.lef"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The platform's rule file holds one RC model, so each corner is extracted
# with the kit's OpenRCX rules of its own RC corner instead: maximum at ss,
# nominal at tt and minimum at ff, as sign-off extracts them.
if {$kind eq "parasitics"} {
    set rc_corner [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_corner.calibre
    write_spef $handoff/tcc_$corner.spef
    puts "parasitics written: $handoff/tcc_$corner.spef"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The mode's SDC is read on the extracted layout and written back as OpenSTA
# resolved it, so that the hand-off SDC stands alone. Its port budgets then
# refer to the register that is nearest the mean clock arrival at all three
# corners.
if {$kind eq "constraints"} {
    foreach corner $corners {
        read_spef -corner $corner $handoff/tcc_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $handoff/tcc_$::env(VIEW_MODE).sdc
    puts "constraints written: $handoff/tcc_$::env(VIEW_MODE).sdc"
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

# The timing view is written from the functional SDC without the driving cell
# on the clock ports, because write_timing_model counts that cell's delay into
# every arc, and the top times its own clock driver again.
if {$kind eq "timing"} {
    set source [open $handoff/tcc_func.sdc]
    set kept {}
    set dropped 0
    foreach line [split [read $source] \n] {
        if {[regexp {^set_driving_cell .*\[get_ports \{(clk|axi_clk)\}\]$} $line]} {
            incr dropped
            continue
        }
        append kept $line \n
    }
    close $source
    if {$dropped != 2} {
        error "timing view: expected the driving cell of clk and axi_clk in $handoff/tcc_func.sdc, found $dropped"
    }
    set timing_sdc $::env(VIEW_LOGS)/tcc_func_timing_$corner.sdc
    set target [open $timing_sdc w]
    puts -nonewline $target $kept
    close $target

    read_sdc $timing_sdc
    read_spef $handoff/tcc_$corner.spef
    write_timing_model -library_name tcc_$corner $handoff/tcc_$corner.lib
    puts "timing view written: $handoff/tcc_$corner.lib"
}
