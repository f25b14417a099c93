# ---------------------------------------------------------------------------
# late_sink.tcl    clock tree with one late flop and one open SRAM clock
# ---------------------------------------------------------------------------

# Makes a bad input for the clock tree check from a database with a tree:
# eight delay cells go in front of one flop's clock pin, and one SRAM clock
# pin loses its net.
set source [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/flow/6_final.odb"}]
set target $::env(FAULT_ODB)
read_db $source
set block [ord::get_db_block]

set flop ""
set sram ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$flop eq "" && [regexp {__sdfxtp_} $master] && [[$inst findITerm CLK] getNet] ne "NULL"} { set flop $inst }
    if {$sram eq "" && [regexp {^sky130_sram_} $master]} { set sram $inst }
}

# Delay chain
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set pin  [$flop findITerm CLK]
set net  [$pin getNet]
set location [$flop getLocation]
$pin disconnect
for {set i 0} {$i < 8} {incr i} {
    set delay [odb::dbInst_create $block $delay_cell late_sink_delay_$i]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block late_sink_net_$i]
    [$delay findITerm X] connect $net
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
}
$pin connect $net
global_connect

[$sram findITerm clk1] disconnect

puts "late sink: [$flop getName]/CLK"
puts "open SRAM clock: [$sram getName]/clk1"
file mkdir [file dirname $target]
write_db $target
