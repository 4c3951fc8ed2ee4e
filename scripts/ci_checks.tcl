# CI checks on a placed level: constraints, macros and supplies

source flow/scripts/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Unconstrained endpoints and other set-up faults
set report build/$design/logs/check_setup_$mode.rpt
check_setup -verbose > $report
set channel [open $report r]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    fail "check_setup in $mode:\n$findings"
}
set report build/$design/logs/unconstrained_$mode.rpt
report_checks -unconstrained -path_delay max -format end -group_path_count 100 > $report
set channel [open $report r]
set unconstrained [regexp -all -line {\(unconstrained\)|unconstrained} [read $channel]]
close $channel
if {$unconstrained} {
    fail "$unconstrained unconstrained paths in $mode, see $report"
}

# Macros
# Every macro is placed and fixed, inside the core, on the manufacturing grid,
# and clear of every other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "no macro found"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Supplies
# Every supply pin is on a supply net, and each net reaches its block pins.
# Before legalization the cells sit off their rails, so the grid check then
# covers the grid and the macros only.
set grid_options {}
if {$::env(STAGE_INPUT) eq "4_1_global.odb"} {
    set grid_options -floorplanning
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        fail "check_power_grid on $net: $message"
    }
}

if {$failures} {
    puts "$failures CI checks failed for $design in $mode"
    exit 1
}
puts "CI checks passed for $design in $mode"
