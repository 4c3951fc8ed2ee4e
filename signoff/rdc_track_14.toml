include = "signoff/rdc_track.limits.toml"
design = "designs/rdc_track_14.json"

[files]
synth = "build/r14/build/rdc_track/1_synth.v"
odb = "build/r14/build/rdc_track/final.odb"
gds = "build/r14/build/rdc_track/final.gds"

# Generated files that are committed: the RC fit measured on this layout
# (make r14-rc-fit), which the flow's input fit is compared with, and the
# routed picture, each against the copy just built
[[rebuilt]]
committed = "flow/release_1_4/rdc_track/rc_fit.tcl"
built = "build/r14/build/checks_timing/rc/rc_fit_rdc_track.tcl"

[[rebuilt]]
committed = "doc/images/rdc_track_14_routed.png"
built = "build/r14/build/rdc_track/reports/final.png"

# scan chains are stitched at global placement, on ports that the RTL ties low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the clock gates' test enables are joined after synthesis"

# the register bus carries 32 data bits, and no track register field uses bits 31 to 27
[[allow]]
what = "unread_input"
names = ["reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the shared register bus is 32 bits wide and no track register field uses bits 31 to 27"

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
workload = "test=workload,seed=1"

# Port budgets of the partition, derived from the top floorplan: the top keeps
# 2.5 ns of each cycle for its own wire, interface flop and the skew between
# levels; samples get the cluster's 3.4 ns plus 0.2 ns of top wire.
[[timing.port]]
name = "sample_in*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0
