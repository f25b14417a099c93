# ---------------------------------------------------------------------------
# droute.tcl    decap, detailed route and antenna repair
# ---------------------------------------------------------------------------

source flow/open.tcl
source flow/route_report.tcl
open_stage $flow_dir/5_1_groute.odb
set reports $flow_dir/reports

# ---------------------------------------------------------------------------
# Decap
# ---------------------------------------------------------------------------

# Decap cells go in before detailed routing, because placed after it they can
# break the spacing to routed wires. They go where the static drop is highest,
# up to 100 pF in all, which leaves most of the free rows to the revision's
# buffers. Each cell's capacitance is its gate area at 8.4 fF/um2.
set decap_cells {
    sky130_fd_sc_hd__decap_12  0.056
    sky130_fd_sc_hd__decap_8   0.034
    sky130_fd_sc_hd__decap_6   0.023
    sky130_fd_sc_hd__decap_4   0.013
    sky130_fd_sc_hd__decap_3   0.007
}
analyze_power_grid -net VDD -corner ss_100C_1v60
insert_decap -target_cap 100 -cells $decap_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The router stops after iteration 10, its eleventh round, so that a route
# that does not converge still leaves a database to read within a working
# session. On eight threads the third pass took 3 h 43 min for its first ten
# rounds (79,853 to 3,882 markers) and 43 minutes for the eleventh, whose
# last workers ran on one thread (2,038 markers). Timing, hold and antennas
# are repaired on the global route, since a repair on the routed database
# restarted the router from 22,173 markers (runs/18_routed_third_pass.rst).
# The layers, met1 to met4, come from set_routing_layers in flow/open.tcl.
set route_args [list -droute_end_iter 10 \
                    -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# The SRAM views carry antenna gate area on their inputs, so nets into them
# would be repaired too. A repair here inserted 4,619 diodes, whose
# legalization moved routed cells, and the next detailed route started again
# from 96,554 markers, so antennas are only reported until the repair moves
# to the global route.
set antenna_rounds 0
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_2_route_antennas.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

if {![design_is_routed]} {
    error "droute: nets are left unrouted"
}
set file [open $reports/5_2_route_drc.rpt]
puts "detailed route violations: [regexp -all {violation type} [read $file]]"
close $file
report_design_area

finish_stage 5_2_route
