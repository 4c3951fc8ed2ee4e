# Copy of a track netlist with scan chain 3 cut: the SCD of the chain's last
# flop is tied low, as if the stitch to the flop before it had been lost.
#
# tclsh scan_cut_chain.tcl NETLIST OUTPUT

lassign $argv input output
set handle [open $input]
set text [read $handle]
close $handle

# Walk back from the scan_out buffer through any repair buffers
set statements [split $text ";"]
set net ""
regexp {scan_out_buffer_3\s*\(\s*\.A\(\s*(\\\S+\s|[^\s)]+)} $text -> net
set net [string trim $net]
set flop ""
while {$net ne "" && $flop eq ""} {
    set driver ""
    foreach statement $statements {
        if {[string first "($net)" $statement] < 0 && [string first "($net )" $statement] < 0} {
            continue
        }
        if {[regexp "\\.(Q|X)\\(\\s*[string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $net]\\s*\\)" $statement -> pin]} {
            set driver $statement
            break
        }
    }
    if {$driver eq ""} {
        break
    }
    if {$pin eq "Q"} {
        set flop $driver
    } else {
        regexp {\.A\(\s*(\\\S+\s|[^\s)]+)} $driver -> net
        set net [string trim $net]
    }
}
if {$flop eq ""} {
    puts stderr "scan_cut_chain: no flop found at the end of chain 3"
    exit 1
}

set index [lsearch -exact $statements $flop]
regsub {\.SCD\([^)]*\)} $flop {.SCD(1'b0)} cut
lset statements $index $cut
set handle [open $output w]
puts -nonewline $handle "// Written by tests/cases/scan_cut_chain.tcl from $input\n"
puts -nonewline $handle [join $statements ";"]
close $handle
regexp {^\s*\S+\s+(\S+)} $flop -> name
puts "scan_cut_chain: SCD of $name tied low"
