# Standard-cell power of the whole cluster at the typical corner, from one run's activity

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set run $::env(IDLE_RUN)

# Views
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $sram_dir/lef/$macro.lef
    read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Netlists
# The track's own netlist is linked in, so every track's cells count as cells
# rather than as one hardened macro. The hierarchy is kept because read_spef
# -path needs the track instances, which a flat link removes.
read_verilog $::env(IDLE_TRACK_NETLIST)
read_verilog $::env(IDLE_TOP_NETLIST)
link_design -hier rdc_cluster
read_sdc flow/sdc/rdc_cluster_func.sdc

# Parasitics
if {$::env(IDLE_TOP_SPEF) ne ""} {
    read_spef $::env(IDLE_TOP_SPEF)
    foreach track {u_track0 u_track1 u_track2 u_track3} {
        read_spef -path $track $::env(IDLE_TRACK_SPEF)
    }
}

# Activity
read_saif -scope $::env(IDLE_SCOPE) $::env(IDLE_SAIF)
report_activity_annotation

report_power -digits 4

# design_power gives internal, switching, leakage and total for the whole
# design, then sequential, combinational, clock, macro and pad.
set figures [sta::design_power [sta::cmd_scene]]
set total [lindex $figures 3]
set macro [lindex $figures 19]
set pad [lindex $figures 23]
set cells [expr {$total - $macro - $pad}]
puts [format "POWER %s cells_mw %.4f total_mw %.4f macro_mw %.4f" $run \
    [expr {1e3 * $cells}] [expr {1e3 * $total}] [expr {1e3 * $macro}]]
