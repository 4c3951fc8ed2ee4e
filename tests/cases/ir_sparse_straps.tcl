# Bad top for the IR check: one TopMetal2 strap of each supply kept in 32,
# which leaves two of the four tracks with no strap above them

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IR_SOURCE)
set block [[$db getChip] getBlock]

foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend straps [list [$wire yMin] $wire]
            }
        }
    }
    set index 0
    foreach strap [lsort -integer -index 0 $straps] {
        if {$index % 32 != 16} {
            odb::dbSBox_destroy [lindex $strap 1]
        }
        incr index
    }
}

odb::write_db $db $::env(IR_TOP_DB)
