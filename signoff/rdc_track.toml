include = "signoff/rdc_track.limits.toml"
design = "designs/rdc_track.json"

[files]
synth = "build/rdc_track/1_synth.v"
odb = "build/rdc_track/final.odb"
gds = "build/rdc_track/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rdc_track_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rdc_track_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[power]
mode = "func"
