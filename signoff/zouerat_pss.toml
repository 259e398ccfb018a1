include = "signoff/zouerat_pss.limits.toml"
design = "design.json"

[files]
synth = "build/synth.v"
odb = "build/finish.odb"
gds = "build/zouerat_pss.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Every port is driven by a BUFx2-class cell and loaded by a few fF. Scan
# ports and the resets in the test modes get half a core period at least.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Bumps on a 50 um pitch over the block, VDD and VSS alternating, each one
# feeding the M9 straps under its pad (scripts/bump_sources.tcl).
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 0.8
sources.VDD = [["M9", 32.760, 25.000], ["M9", 20.260, 25.000], ["M9", 32.760, 125.000], ["M9", 20.260, 125.000], ["M9", 82.760, 75.000], ["M9", 70.260, 75.000], ["M9", 82.760, 175.000], ["M9", 70.260, 175.000], ["M9", 132.760, 25.000], ["M9", 120.260, 25.000], ["M9", 132.760, 125.000], ["M9", 120.260, 125.000], ["M9", 182.760, 75.000], ["M9", 170.260, 75.000], ["M9", 182.760, 175.000], ["M9", 170.260, 175.000], ["M9", 232.760, 25.000], ["M9", 220.260, 25.000], ["M9", 232.760, 125.000], ["M9", 220.260, 125.000]]
sources.VSS = [["M9", 29.160, 75.000], ["M9", 16.660, 75.000], ["M9", 29.160, 175.000], ["M9", 16.660, 175.000], ["M9", 79.160, 25.000], ["M9", 66.660, 25.000], ["M9", 79.160, 125.000], ["M9", 66.660, 125.000], ["M9", 129.160, 75.000], ["M9", 116.660, 75.000], ["M9", 129.160, 175.000], ["M9", 116.660, 175.000], ["M9", 179.160, 25.000], ["M9", 166.660, 25.000], ["M9", 179.160, 125.000], ["M9", 166.660, 125.000], ["M9", 229.160, 75.000], ["M9", 216.660, 75.000], ["M9", 229.160, 175.000], ["M9", 216.660, 175.000]]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through pss_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "the reset synchronizers are bypassed in the test modes and the tester drives both resets"

[[crossing]]
scheme = "static"
from = ["tbuf_*", "axi_*", "stage_*", "state_*", "bin_*", "apb_*"]
modes = ["shift", "capture"]
reason = "functional inputs carry no data in the test modes and are held by the tester"

# Handshakes between the core and APB domains
[[crossing]]
scheme = "synchroniser"
from = ["u_drain_monitor.cfg_req_q", "u_drain_monitor.cmd_ack_q", "u_drain_monitor.st_req_q"]
reason = "configuration request, command acknowledge and status request levels into the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_ack_q", "u_apb_regs.cmd_req_q", "u_apb_regs.st_ack_q"]
reason = "configuration acknowledge, command request and status acknowledge levels into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_snapshot_q"]
reason = "configuration snapshot, held stable while cfg_ack is high and captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_drain_monitor.st_snapshot_q"]
reason = "status snapshot, held stable while st_req is high and captured on the synchronized request"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch a chain holds shift data for half a period at the crossing from group 0 into group 3"
