# ---------------------------------------------------------------------------
# extract.tcl    extracted parasitics and timing of a routed database
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
source flow/route_report.tcl
set stage $::env(EXTRACT_STAGE)
open_stage $flow_dir/$stage.odb
set tech [[ord::get_db] getTech]

# Each corner is extracted with the kit's OpenRCX rules of its RC corner,
# maximum at ss and minimum at ff, and with the cut resistances of the kit's
# nominal technology LEF, which the platform's LEF leaves at zero. Only the
# SPEF files are written, since extraction drops the router's patches from
# the database in memory.
set kit_tlef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set file [open $kit_tlef]
set cuts [dict create]
set layer {}
set type  {}
foreach line [split [read $file] \n] {
    if {[regexp {^LAYER (\w+)} $line -> name]} { set layer $name; set type {} }
    regexp {^\s*TYPE (\w+)} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE ([0-9.]+)} $line -> ohms]} { dict set cuts $layer $ohms }
}
close $file
foreach layer {mcon via via2 via3 via4} {
    if {![dict exists $cuts $layer]} { error "extract: no cut resistance of $layer in $kit_tlef" }
    set cut [$tech findLayer $layer]
    $cut setResistance [dict get $cuts $layer]
    puts "extract: $layer [dict get $cuts $layer] ohm per cut"
}

define_process_corner -ext_model_index 0 X
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach corner $corners {
    set rc [dict get {ss_100C_1v60 max ff_n40C_1v95 min} $corner]
    extract_parasitics -ext_model_file $rcx_rules.$rc.calibre
    write_spef $flow_dir/${stage}_$corner.spef
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/tcc_flow.sdc
foreach corner $corners {
    read_spef -corner $corner $flow_dir/${stage}_$corner.spef
}
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $flow_dir/reports/${stage}_extracted_setup_ss.rpt
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 10 -digits 3 \
    > $flow_dir/reports/${stage}_extracted_hold_ff.rpt
stage_summary ${stage}_extracted
