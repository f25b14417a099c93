# ---------------------------------------------------------------------------
# tcc_shift.sdc    scan shift mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]

# The tester runs axi_clk at the shift rate, in phase with clk. No path joins
# the two ports, so OpenSTA warns (STA-1062) and starts the latency of axi_clk
# at its own port.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# The scan enable is left free, so that its own paths to every scan flop and
# clock gate are timed at the shift period against its 10 ns budget. A tester
# switches it between the last shift and the capture pulse, and the shift
# paths and the capture paths are timed together.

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

# Cells keep their Liberty limit of 1.5 ns, as in the functional mode. The
# run-time SRAM Liberty holds the address and mask pins to 0.5 ns in place of
# the kit's 0.04 ns, which no cell meets.
set_max_transition 1.5 [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set axi_mean [at_mean_arrival axi_clk]

# Every port, a quarter of the shift period
set clk_inputs  [get_ports {rst_n clu_valid clu_frame clu_data[*] cod_ready
                            scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {clu_ready cod_valid cod_last cod_data[*]
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                            scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set axi_inputs  [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                            axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[8]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[8]}]

set_input_delay  {*}$clk_mean -max 10.0 $clk_inputs
set_input_delay  {*}$clk_mean -min 0.0  $clk_inputs
set_output_delay {*}$clk_mean -max 10.0 $clk_outputs
set_output_delay {*}$clk_mean -min 0.0  $clk_outputs
set_input_delay  {*}$axi_mean -max 10.0 $axi_inputs
set_input_delay  {*}$axi_mean -min 0.0  $axi_inputs
set_output_delay {*}$axi_mean -max 10.0 $axi_outputs
set_output_delay {*}$axi_mean -min 0.0  $axi_outputs
