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

# The router stops after its eighth round, and the repair stage on the routed
# database (flow/route_fix.tcl) goes on from there for 24 rounds without
# starting again. On the fourth pass, on eight threads, the first call's
# last three rounds took 9 to 27 minutes each (5,397 to 1,496 markers), and
# the repair stage's 16 rounds 0.5 to 9 minutes each (1,828 to 216); the
# fifth pass is the trial of the new split (runs/21_flag_and_antennas.rst).
# Timing and antennas are repaired on the global route, and hold in the
# repair stage, since a repair that moved routed cells restarted the router
# from 22,173 markers (runs/18_routed_third_pass.rst). The layers, met1 to
# met4, come from set_routing_layers in flow/open.tcl.
set route_args [list -droute_end_iter 7 \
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
