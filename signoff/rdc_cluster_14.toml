include = "signoff/rdc_cluster.limits.toml"
design = "designs/rdc_cluster_14.json"

[vars]
# CI reads the views of the placed track
track_views = "build/r14/build/rdc_track/views"

[files]
synth = "build/r14/build/rdc_cluster/1_synth.v"
odb = "build/r14/build/rdc_cluster/final.odb"
gds = "build/r14/build/rdc_cluster/final.gds"

# Generated files that are committed: release 1.4's margin table with every
# full run's drift (make r14-margin-table), the RC fit measured on this layout
# (make r14-rc-fit), which the flow's input fit is compared with, and the
# routed picture, each against the copy just built
[[rebuilt]]
committed = "flow/release_1_4/stage_drift.txt"
built = "build/r14/build/checks_timing/margin/stage_drift.txt"

[[rebuilt]]
committed = "flow/release_1_4/rdc_cluster/rc_fit.tcl"
built = "build/r14/build/checks_timing/rc/rc_fit_rdc_cluster.tcl"

[[rebuilt]]
committed = "doc/images/rdc_cluster_14_routed.png"
built = "build/r14/build/rdc_cluster/reports/final.png"


# scan chains are stitched at global placement, on ports that the RTL ties low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the clock gates' test enables are joined after synthesis"

[[mode]]
name = "func"
sdc = ["flow/sdc/rdc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rdc_cluster_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the hardened partition, from its own run
[[macro]]
name = "rdc_track"
lef = "$track_views/rdc_track.lef"
gds = "build/r14/build/rdc_track/final.gds"
lib = { slow = "$track_views/rdc_track_slow.lib", typical = "$track_views/rdc_track_typ.lib", fast = "$track_views/rdc_track_fast.lib" }

# scan ports in func are held by case analysis and get a short budget there;
# in shift every port has a quarter of the 40 ns period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside resets, each released through its own synchronizer"

# the bridge's handshake and the data it holds across clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.occupied"]
reason = "four-phase handshake of the APB bridge and the flag that its clk half is free, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_write"]
to = ["u_apb_bridge.cmd_addr", "u_apb_bridge.cmd_wdata", "u_apb_bridge.cmd_write"]
reason = "held on pclk from the request until the acknowledge, and taken on clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rdata", "u_apb_bridge.error"]
to = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "held on clk from the acknowledge until the next request, and taken on pclk under the synchronized acknowledge"

# bits 1:0 of the APB byte address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the register map is word addressed and ignores byte address bits 1:0"

[power]
mode = "func"
workload = "test=workload,seed=1"
