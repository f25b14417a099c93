# ---------------------------------------------------------------------------
# route_extract.tcl    parasitics of the routed wires
# ---------------------------------------------------------------------------

source flow/open.tcl
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_2_route"}]
open_stage $flow_dir/$stage.odb

# Extraction drops the router's patches and leaves diagonal segments in the
# wires that it has read, on which a later detailed route stops (DRT-1010),
# so it runs in a session of its own that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
puts "extracted: $flow_dir/$stage.spef"
