# ---------------------------------------------------------------------------
# final.tcl    final database, views and extracted timing
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/cts_clock.tcl
source flow/route_report.tcl
open_stage $flow_dir/5_4_fill.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

global_connect

# A net that has an instance's name stops every Verilog reader of the final
# netlist, so such nets are renamed.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

finish_stage 6_final

# The netlist leaves out cells without logic: taps, filler and decap.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_def $flow_dir/6_final.def
write_verilog -remove_cells $physical $flow_dir/6_final.v

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

# The database and DEF are written first, because extraction drops the
# router's patches. One rule set serves both corners here; sign-off extracts
# each corner with its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $flow_dir/6_final.spef
}

# The constraints are read with the tree and parasitics in place, and the
# parasitics again after them, since a port load set after the parasitics is
# timed wrongly until they are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/tcc_flow.sdc
foreach corner $corners {
    read_spef -corner $corner $flow_dir/6_final.spef
}
write_sdc $flow_dir/6_final.sdc

report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/6_final_electrical.rpt
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $flow_dir/reports/6_final_setup_ss.rpt
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 5 -digits 3 > $flow_dir/reports/6_final_hold_ff.rpt
stage_summary 6_final
