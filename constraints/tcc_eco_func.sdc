# ---------------------------------------------------------------------------
# tcc_eco_func.sdc    functional mode, east-bus revision
# ---------------------------------------------------------------------------

# The base constraints stay as they are, so that the frozen base rebuilds from
# them. The revision reads them whole and sets only its own budgets on the
# cluster input and the coded output afterwards: a second delay on a port for
# the same clock and edge replaces the first, and the -min of 0.0 stands.
source [file join [file dirname [info script]] tcc_func.sdc]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Cluster input, west
set_input_delay  {*}$clk_mean -max 5.4 $clu_inputs
set_output_delay {*}$clk_mean -max 5.4 $clu_outputs

# Coded output, east
set_input_delay  {*}$clk_mean -max 6.3 $cod_inputs
set_output_delay {*}$clk_mean -max 6.3 $cod_outputs
