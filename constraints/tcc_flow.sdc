# ---------------------------------------------------------------------------
# tcc_flow.sdc    constraints of the flow, scan enable free
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period 12.0 [get_ports clk]

# axi_clk is clk divided by two outside the block, rising on every other
# rising edge of clk. No path joins the two ports, so OpenSTA warns (STA-1062)
# and starts the latency of axi_clk at its own port.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Cells keep their Liberty limit of 1.5 ns, as in the shift mode. The
# run-time SRAM Liberty holds the address and mask pins to 0.5 ns in place of
# the kit's 0.04 ns, which no cell meets.
set_max_transition 1.5 [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set axi_mean [at_mean_arrival axi_clk]

# Cluster input, west
set clu_inputs  [get_ports {clu_valid clu_frame clu_data[*]}]
set clu_outputs [get_ports clu_ready]
set_input_delay  {*}$clk_mean -max 4.2 $clu_inputs
set_input_delay  {*}$clk_mean -min 0.0 $clu_inputs
set_output_delay {*}$clk_mean -max 4.2 $clu_outputs
set_output_delay {*}$clk_mean -min 0.0 $clu_outputs

# Coded output, east
set cod_inputs  [get_ports cod_ready]
set cod_outputs [get_ports {cod_valid cod_last cod_data[*]}]
set_input_delay  {*}$clk_mean -max 5.0 $cod_inputs
set_input_delay  {*}$clk_mean -min 0.0 $cod_inputs
set_output_delay {*}$clk_mean -max 5.0 $cod_outputs
set_output_delay {*}$clk_mean -min 0.0 $cod_outputs

# Core reset, west
set_input_delay  {*}$clk_mean -max 6.0 [get_ports rst_n]
set_input_delay  {*}$clk_mean -min 0.0 [get_ports rst_n]

# Register port, north
set axi_inputs  [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                            axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay  {*}$axi_mean -max 11.0 $axi_inputs
set_input_delay  {*}$axi_mean -min 0.0  $axi_inputs
set_output_delay {*}$axi_mean -max 11.0 $axi_outputs
set_output_delay {*}$axi_mean -min 0.0  $axi_outputs

# Scan, south: a quarter of the chain's period
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                 scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$clk_mean -max 3.0 $clk_scan_inputs
set_input_delay  {*}$clk_mean -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_mean -max 3.0 $clk_scan_outputs
set_output_delay {*}$clk_mean -min 0.0 $clk_scan_outputs
set_input_delay  {*}$axi_mean -max 6.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$axi_mean -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi_mean -max 6.0 [get_ports {scan_out[8]}]
set_output_delay {*}$axi_mean -min 0.0 [get_ports {scan_out[8]}]

# The flow times scan_en at the functional period, where it never switches,
# and its distribution to every scan flop takes about 8 ns at ss. Its setup is
# timed by sign-off's shift mode at 40 ns against the 10 ns budget, and the
# flow repairs only its hold. Sign-off's modes do not set flow_stage.
if {[info exists ::flow_stage]} {
    set_false_path -setup -from [get_ports scan_en]
}
