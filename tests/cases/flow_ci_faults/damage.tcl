# ---------------------------------------------------------------------------
# damage.tcl    placed design with planted flow faults
# ---------------------------------------------------------------------------

# Makes a bad input for the flow's CI checks from the globally placed design:
# one flop loses its clock, one SRAM is moved onto another and one cell loses
# its power pin.
read_db build/flow/3_1_global.odb
set block [ord::get_db_block]

set flop ""
set cell ""
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$flop eq "" && [regexp {__sdfxtp_} $master]} { set flop $inst }
    if {$cell eq "" && [regexp {__nand2_1$} $master]} { set cell $inst }
    if {[regexp {^sky130_sram_} $master]} { lappend srams $inst }
}

[$flop findITerm CLK] disconnect
[$cell findITerm VPWR] disconnect
set target [[lindex $srams 0] getLocation]
[lindex $srams 1] setPlacementStatus PLACED
[lindex $srams 1] setLocation [lindex $target 0] [lindex $target 1]

write_db build/flow/check/ci_fault.odb
