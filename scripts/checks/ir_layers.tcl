# Layer resistances of the kit for the static drop

# Every flow stage applies the platform's estimation RC with set_layer_rc,
# which also rewrites the resistances kept in the database's technology
# (Metal1 1.367 ohm per square instead of the kit's 0.135, cuts 2 ohm
# instead of 20). The grid is analysed with the values of the kit's
# technology LEF, as sign-off's own drop check does.
proc apply_kit_resistance {lef_path} {
    set channel [open $lef_path r]
    set layer ""
    set values {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            continue
        }
        if {$layer ne "" && [regexp {^\s+RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
            dict set values $layer $value
            set layer ""
        }
    }
    close $channel

    set tech [ord::get_db_tech]
    foreach tech_layer [$tech getLayers] {
        if {[$tech_layer getType] ni {ROUTING CUT}} {
            continue
        }
        set name [$tech_layer getName]
        if {![dict exists $values $name]} {
            error "$lef_path gives no resistance for $name"
        }
        puts [format "layer %s resistance %.4g (database %.4g)" $name [dict get $values $name] [$tech_layer getResistance]]
        $tech_layer setResistance [dict get $values $name]
    }
}
