# ---------------------------------------------------------------------------
# unmatched.sdc    constraint on a port that does not exist
# ---------------------------------------------------------------------------

# Planted fault: no port of the block is named clu_spare.
set_input_delay -clock clk 4.2 [get_ports clu_spare]
