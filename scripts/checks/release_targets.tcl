# Inputs, figures and verdicts shared by the checks of release 1.4's targets

set failed 0

# A check that cannot read its input fails.
proc stop {message} {
    puts "$::check: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc numbers {name count} {
    set values [setting $name]
    if {[llength $values] != $count} {
        stop "$name holds '$values', not $count numbers"
    }
    foreach value $values {
        if {![string is double -strict $value]} {
            stop "$name holds '$values', not $count numbers"
        }
    }
    return $values
}

proc read_file {path} {
    if {![file isfile $path]} {
        stop "$path is missing"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Figures of a sign-off report, once the report is known to judge the level
proc signoff_figures {path level} {
    package require json
    if {[catch {json::json2dict [read_file $path]} report]} {
        stop "$path is no JSON: $report"
    }
    if {![dict exists $report top] || [dict get $report top] ne $level || ![dict exists $report figures]} {
        stop "$path is no sign-off report of $level"
    }
    return [list [dict get $report name] [dict get $report figures] $path]
}

proc figure {report name} {
    lassign $report config figures path
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        stop "$path has no figure $name"
    }
    return [dict get $figures $name]
}

# Rows of a clock report by label: arrival rows {pins min max spread mean}
# and slew rows {pins min max}
proc clock_rows {path} {
    set number {(-?[0-9]+\.[0-9]+)}
    set arrivals {}
    set slews {}
    foreach line [split [read_file $path] "\n"] {
        if {[regexp "^slew (.*\\S)\\s+(\\d+)\\s+$number\\s+$number\$" $line -> label pins low high]} {
            dict set slews $label [list $pins $low $high]
        } elseif {[regexp "^(.*\\S)\\s+(\\d+)\\s+$number\\s+$number\\s+$number\\s+$number\$" $line -> \
                label pins low high spread mean]} {
            dict set arrivals $label [list $pins $low $high $spread $mean]
        }
    }
    return [list $arrivals $slews]
}

# Database and parasitics that a level's clock report was timed on
proc clock_source {path} {
    if {![regexp {^\S+ from (\S+) \(([^)]+)\)} [read_file $path] -> database parasitics]} {
        stop "$path does not name its database"
    }
    return "$database with $parasitics"
}

proc clock_row {rows label path} {
    if {![dict exists $rows $label]} {
        stop "$path has no row '$label'"
    }
    return [dict get $rows $label]
}

# A figure against its bound, or alone when it has none. The figure is
# judged as printed, so that a bound copied from a printed figure holds that
# figure itself.
proc judge {key shown unit bound reference {detail ""}} {
    if {$bound eq ""} {
        set verdict INFO
        set terms "no bound"
    } else {
        set verdict [expr {$shown <= $bound ? "PASS" : "FAIL"}]
        set terms "at most $bound$unit"
    }
    if {$reference ne ""} {
        append terms "; release 1.3 $reference$unit"
    }
    if {$verdict eq "FAIL"} {
        set ::failed 1
    }
    puts "$key: $verdict $shown$unit$detail ($terms)"
}

proc verdict {key pass text} {
    if {$pass} {
        puts "$key: PASS $text"
    } else {
        puts "$key: FAIL $text"
        set ::failed 1
    }
}
