# Copy of a cluster netlist in which the flop behind one output port has lost
# its reset (RESET_B tied high), as if the reset had been left out of the RTL
#
# tclsh reset_x_drop_reset.tcl NETLIST OUTPUT PORT

lassign $argv input output port
set handle [open $input]
set text [read $handle]
close $handle
set statements [split $text ";"]

proc pattern {net} {
    return [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $net]
}

# Walk back from the port through assignments and buffers
set net $port
set flop ""
for {set step 0} {$step < 20 && $flop eq ""} {incr step} {
    set found 0
    foreach statement $statements {
        if {[regexp "^\\s*assign\\s+[pattern $net]\\s*=\\s*(\\S+)" $statement -> source]} {
            set net [string trim $source]
            set found 1
            break
        }
        if {[regexp "\\.(Q|X)\\(\\s*[pattern $net]\\s*\\)" $statement -> pin]} {
            if {$pin eq "Q"} {
                set flop $statement
            } else {
                regexp {\.A\(\s*(\\\S+\s|[^\s)]+)} $statement -> net
                set net [string trim $net]
            }
            set found 1
            break
        }
    }
    if {!$found} {
        break
    }
}
if {$flop eq "" || ![regexp {\.RESET_B\(} $flop]} {
    puts stderr "reset_x_drop_reset: no flop with a reset drives $port"
    exit 1
}

set index [lsearch -exact $statements $flop]
regsub {\.RESET_B\([^)]*\)} $flop {.RESET_B(1'b1)} changed
lset statements $index $changed
set handle [open $output w]
puts -nonewline $handle "// Written by tests/cases/reset_x_drop_reset.tcl from $input\n"
puts -nonewline $handle [join $statements ";"]
close $handle
regexp {^\s*\S+\s+(\S+)} $flop -> name
puts "reset_x_drop_reset: reset of $name removed"
