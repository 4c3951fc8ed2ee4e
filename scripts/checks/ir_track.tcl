# Static drop inside rdc_track, fed where the top's TopMetal2 straps land on its TopMetal1 pins

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(IR_DIR)
set supply 1.2

# Typical corner, as the power figures
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(IR_TRACK_DB)
source scripts/checks/ir_layers.tcl
apply_kit_resistance $platform_dir/lef/sg13g2_tech.lef
read_sdc flow/sdc/rdc_track_func.sdc
if {$::env(IR_TRACK_SPEF) ne ""} {
    read_spef $::env(IR_TRACK_SPEF)
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set track [ord::get_db_block]
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(IR_TOP_DB)
set top [[$top_db getChip] getBlock]
set dbu [$top getDbUnitsPerMicron]

# Feed points
# Each place where a TopMetal2 strap of the top crosses a TopMetal1 pin of
# the track, in the track's own coordinates.
proc feed_points {inst net_name} {
    global top track dbu
    lassign [$inst getLocation] origin_x origin_y
    set pin_boxes {}
    foreach bterm [[$track findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend pin_boxes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                        [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
                }
            }
        }
    }
    set points {}
    foreach swire [[$top findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            foreach pin_box $pin_boxes {
                lassign $pin_box x0 y0 x1 y1
                set left [expr {max($x0, [$wire xMin])}]
                set right [expr {min($x1, [$wire xMax])}]
                set bottom [expr {max($y0, [$wire yMin])}]
                set upper [expr {min($y1, [$wire yMax])}]
                if {$right > $left && $upper > $bottom} {
                    dict set points [list [expr {($left + $right) / 2 - $origin_x}] [expr {($bottom + $upper) / 2 - $origin_y}]] \
                        [expr {min($right - $left, $upper - $bottom)}]
                }
            }
        }
    }
    return $points
}

# Each placed track
# A track's drop is taken with its own activity and its own feed points,
# since the straps cross each track at a different height.
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] ne "rdc_track"} {
        continue
    }
    set name [$inst getName]
    if {[$inst getOrient] ne "R0"} {
        error "$name is in [$inst getOrient]; feed points are mapped for R0 only"
    }
    read_saif -scope $::env(IR_SCOPE)/$name $::env(IR_SAIF)
    set power [lindex [sta::design_power [sta::cmd_scene]] 3]
    puts [format "TRACK_POWER %s %.6e" $name $power]

    foreach net_name {VDD VSS} {
        set points [feed_points $inst $net_name]
        if {![dict size $points]} {
            error "no TopMetal2 strap of the top crosses a $net_name pin of $name"
        }
        set file $out/feed_${name}_$net_name.loc
        set channel [open $file w]
        dict for {point size} $points {
            lassign $point x y
            puts $channel [format "%.3f, %.3f, %.3f, %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {$size / double($dbu)}] [expr {$net_name eq "VDD" ? $supply : 0.0}]]
        }
        close $channel
        puts "IR_BEGIN track $name $net_name [dict size $points] feed points"
        analyze_power_grid -net $net_name -vsrc $file -voltage_file $out/voltage_${name}_$net_name.csv
        puts "IR_END"
    }
}
