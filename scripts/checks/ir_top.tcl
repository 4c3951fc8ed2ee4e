# Static drop in rdc_cluster, fed at both ends of its TopMetal2 straps

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(IR_DIR)
set supply 1.2

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty build/rdc_track/views/rdc_track_typ.lib
read_db $::env(IR_TOP_DB)
source scripts/checks/ir_layers.tcl
apply_kit_resistance $platform_dir/lef/sg13g2_tech.lef
read_sdc flow/sdc/rdc_cluster_func.sdc
if {$::env(IR_TOP_SPEF) ne ""} {
    read_spef $::env(IR_TOP_SPEF)
}
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Track currents
# The track's abstract carries no power, so each placed track draws what its
# own analysis found with its own activity.
set block [ord::get_db_block]
foreach {name power} $::env(IR_TRACK_POWERS) {
    set_pdnsim_inst_power -inst $name -power $power
}

# Feed points
# The straps run from the west to the east die edge, where the chip's grid
# meets them, so each strap that reaches an edge is fed there.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    set file $out/feed_top_$net_name.loc
    set channel [open $file w]
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set width [expr {[$wire yMax] - [$wire yMin]}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            set ends {}
            if {[$wire xMin] == [$die xMin]} {
                lappend ends [expr {[$wire xMin] + $width / 2}]
            }
            if {[$wire xMax] == [$die xMax]} {
                lappend ends [expr {[$wire xMax] - $width / 2}]
            }
            foreach x $ends {
                puts $channel [format "%.3f, %.3f, %.3f, %.2f" [expr {$x / double($dbu)}] $y \
                    [expr {$width / double($dbu)}] [expr {$net_name eq "VDD" ? $supply : 0.0}]]
                incr count
            }
        }
    }
    close $channel
    if {!$count} {
        error "no TopMetal2 strap of $net_name reaches the west or east die edge"
    }
    puts "IR_BEGIN top rdc_cluster $net_name $count feed points"
    analyze_power_grid -net $net_name -vsrc $file -voltage_file $out/voltage_top_$net_name.csv
    puts "IR_END"
}
