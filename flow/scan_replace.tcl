# ---------------------------------------------------------------------------
# scan_replace.tcl    every flip-flop to its scan twin
# ---------------------------------------------------------------------------

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> flop]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} {
        utl::error FLW 101 "$master of [$inst getName] has no scan twin"
    }

    # Keep the name and every signal connection, then add the scan enable.
    # The scan data input stays open until the chains are stitched.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}

puts "scan: $swapped flip-flops replaced by scan flip-flops"
