include = "signoff/rdc_cluster.limits.toml"
design = "designs/rdc_cluster_eco.json"

[vars]
# CI reads the views of the placed track
track_views = "build/eco/build/rdc_track/views"

[files]
synth = "build/rdc_cluster/1_synth.v"
odb = "build/eco/build/rdc_cluster/final.odb"
gds = "build/eco/build/rdc_cluster/final.gds"

# The top's RTL and netlist do not change. Its released database is signed
# off again against the ECO's track views, and its whole layout is kept.
# The start is the released DEF, since the final database is a copy of the
# released one.
[frozen]
start = "build/rdc_cluster/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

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
gds = "build/eco/build/rdc_track/final.gds"
# the ECO track's own sign-off run, where drc and lvs passed on this GDS
report = "build/eco/build/signoff/rdc_track/report.json"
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
