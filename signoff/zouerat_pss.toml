include = "signoff/zouerat_pss.limits.toml"
design = "design.json"

# The constraint audit of one mode and corner ran past its 60-minute
# time-out on the routed block (second routing attempt), so every time-out
# is six times the command's own.
patience = 6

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

# In shift each group root carries a generated clock of scan_clk (see the
# shift SDC), with the scan clock's period and uncertainty.
[[timing.clock]]
name = "scan_clk_g*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.150]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Bumps on a 50 um pitch over the block, VDD and VSS alternating. Each one
# feeds the M9 straps under its 16 um pad, one line a bump, as written by
# scripts/bump_sources.tcl. Power and drop are judged over the steady save
# burst at the slow corner.
[power]
corner = "SS"
from_ns = "save_steady_start_ns"
to_ns = "save_steady_end_ns"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 0.8
sources.VDD = [
  ["M9", 32.760, 17.800], ["M9", 32.760, 19.400], ["M9", 32.760, 21.000], ["M9", 32.760, 22.600], ["M9", 32.760, 24.200], ["M9", 32.760, 25.800], ["M9", 32.760, 27.400], ["M9", 32.760, 29.000], ["M9", 32.760, 30.600], ["M9", 32.760, 32.200], ["M9", 20.260, 17.800], ["M9", 20.260, 19.400], ["M9", 20.260, 21.000], ["M9", 20.260, 22.600], ["M9", 20.260, 24.200], ["M9", 20.260, 25.800], ["M9", 20.260, 27.400], ["M9", 20.260, 29.000], ["M9", 20.260, 30.600], ["M9", 20.260, 32.200],
  ["M9", 32.760, 117.800], ["M9", 32.760, 119.400], ["M9", 32.760, 121.000], ["M9", 32.760, 122.600], ["M9", 32.760, 124.200], ["M9", 32.760, 125.800], ["M9", 32.760, 127.400], ["M9", 32.760, 129.000], ["M9", 32.760, 130.600], ["M9", 32.760, 132.200], ["M9", 20.260, 117.800], ["M9", 20.260, 119.400], ["M9", 20.260, 121.000], ["M9", 20.260, 122.600], ["M9", 20.260, 124.200], ["M9", 20.260, 125.800], ["M9", 20.260, 127.400], ["M9", 20.260, 129.000], ["M9", 20.260, 130.600], ["M9", 20.260, 132.200],
  ["M9", 82.760, 67.800], ["M9", 82.760, 69.400], ["M9", 82.760, 71.000], ["M9", 82.760, 72.600], ["M9", 82.760, 74.200], ["M9", 82.760, 75.800], ["M9", 82.760, 77.400], ["M9", 82.760, 79.000], ["M9", 82.760, 80.600], ["M9", 82.760, 82.200], ["M9", 70.260, 67.800], ["M9", 70.260, 69.400], ["M9", 70.260, 71.000], ["M9", 70.260, 72.600], ["M9", 70.260, 74.200], ["M9", 70.260, 75.800], ["M9", 70.260, 77.400], ["M9", 70.260, 79.000], ["M9", 70.260, 80.600], ["M9", 70.260, 82.200],
  ["M9", 82.760, 167.800], ["M9", 82.760, 169.400], ["M9", 82.760, 171.000], ["M9", 82.760, 172.600], ["M9", 82.760, 174.200], ["M9", 82.760, 175.800], ["M9", 82.760, 177.400], ["M9", 82.760, 179.000], ["M9", 82.760, 180.600], ["M9", 82.760, 182.200], ["M9", 70.260, 167.800], ["M9", 70.260, 169.400], ["M9", 70.260, 171.000], ["M9", 70.260, 172.600], ["M9", 70.260, 174.200], ["M9", 70.260, 175.800], ["M9", 70.260, 177.400], ["M9", 70.260, 179.000], ["M9", 70.260, 180.600], ["M9", 70.260, 182.200],
  ["M9", 132.760, 17.800], ["M9", 132.760, 19.400], ["M9", 132.760, 21.000], ["M9", 132.760, 22.600], ["M9", 132.760, 24.200], ["M9", 132.760, 25.800], ["M9", 132.760, 27.400], ["M9", 132.760, 29.000], ["M9", 132.760, 30.600], ["M9", 132.760, 32.200], ["M9", 120.260, 17.800], ["M9", 120.260, 19.400], ["M9", 120.260, 21.000], ["M9", 120.260, 22.600], ["M9", 120.260, 24.200], ["M9", 120.260, 25.800], ["M9", 120.260, 27.400], ["M9", 120.260, 29.000], ["M9", 120.260, 30.600], ["M9", 120.260, 32.200],
  ["M9", 132.760, 117.800], ["M9", 132.760, 119.400], ["M9", 132.760, 121.000], ["M9", 132.760, 122.600], ["M9", 132.760, 124.200], ["M9", 132.760, 125.800], ["M9", 132.760, 127.400], ["M9", 132.760, 129.000], ["M9", 132.760, 130.600], ["M9", 132.760, 132.200], ["M9", 120.260, 117.800], ["M9", 120.260, 119.400], ["M9", 120.260, 121.000], ["M9", 120.260, 122.600], ["M9", 120.260, 124.200], ["M9", 120.260, 125.800], ["M9", 120.260, 127.400], ["M9", 120.260, 129.000], ["M9", 120.260, 130.600], ["M9", 120.260, 132.200],
  ["M9", 182.760, 67.800], ["M9", 182.760, 69.400], ["M9", 182.760, 71.000], ["M9", 182.760, 72.600], ["M9", 182.760, 74.200], ["M9", 182.760, 75.800], ["M9", 182.760, 77.400], ["M9", 182.760, 79.000], ["M9", 182.760, 80.600], ["M9", 182.760, 82.200], ["M9", 170.260, 67.800], ["M9", 170.260, 69.400], ["M9", 170.260, 71.000], ["M9", 170.260, 72.600], ["M9", 170.260, 74.200], ["M9", 170.260, 75.800], ["M9", 170.260, 77.400], ["M9", 170.260, 79.000], ["M9", 170.260, 80.600], ["M9", 170.260, 82.200],
  ["M9", 182.760, 167.800], ["M9", 182.760, 169.400], ["M9", 182.760, 171.000], ["M9", 182.760, 172.600], ["M9", 182.760, 174.200], ["M9", 182.760, 175.800], ["M9", 182.760, 177.400], ["M9", 182.760, 179.000], ["M9", 182.760, 180.600], ["M9", 182.760, 182.200], ["M9", 170.260, 167.800], ["M9", 170.260, 169.400], ["M9", 170.260, 171.000], ["M9", 170.260, 172.600], ["M9", 170.260, 174.200], ["M9", 170.260, 175.800], ["M9", 170.260, 177.400], ["M9", 170.260, 179.000], ["M9", 170.260, 180.600], ["M9", 170.260, 182.200],
  ["M9", 232.760, 17.800], ["M9", 232.760, 19.400], ["M9", 232.760, 21.000], ["M9", 232.760, 22.600], ["M9", 232.760, 24.200], ["M9", 232.760, 25.800], ["M9", 232.760, 27.400], ["M9", 232.760, 29.000], ["M9", 232.760, 30.600], ["M9", 232.760, 32.200], ["M9", 220.260, 17.800], ["M9", 220.260, 19.400], ["M9", 220.260, 21.000], ["M9", 220.260, 22.600], ["M9", 220.260, 24.200], ["M9", 220.260, 25.800], ["M9", 220.260, 27.400], ["M9", 220.260, 29.000], ["M9", 220.260, 30.600], ["M9", 220.260, 32.200],
  ["M9", 232.760, 117.800], ["M9", 232.760, 119.400], ["M9", 232.760, 121.000], ["M9", 232.760, 122.600], ["M9", 232.760, 124.200], ["M9", 232.760, 125.800], ["M9", 232.760, 127.400], ["M9", 232.760, 129.000], ["M9", 232.760, 130.600], ["M9", 232.760, 132.200], ["M9", 220.260, 117.800], ["M9", 220.260, 119.400], ["M9", 220.260, 121.000], ["M9", 220.260, 122.600], ["M9", 220.260, 124.200], ["M9", 220.260, 125.800], ["M9", 220.260, 127.400], ["M9", 220.260, 129.000], ["M9", 220.260, 130.600], ["M9", 220.260, 132.200],
]
sources.VSS = [
  ["M9", 29.160, 67.800], ["M9", 29.160, 69.400], ["M9", 29.160, 71.000], ["M9", 29.160, 72.600], ["M9", 29.160, 74.200], ["M9", 29.160, 75.800], ["M9", 29.160, 77.400], ["M9", 29.160, 79.000], ["M9", 29.160, 80.600], ["M9", 29.160, 82.200], ["M9", 16.660, 67.800], ["M9", 16.660, 69.400], ["M9", 16.660, 71.000], ["M9", 16.660, 72.600], ["M9", 16.660, 74.200], ["M9", 16.660, 75.800], ["M9", 16.660, 77.400], ["M9", 16.660, 79.000], ["M9", 16.660, 80.600], ["M9", 16.660, 82.200],
  ["M9", 29.160, 167.800], ["M9", 29.160, 169.400], ["M9", 29.160, 171.000], ["M9", 29.160, 172.600], ["M9", 29.160, 174.200], ["M9", 29.160, 175.800], ["M9", 29.160, 177.400], ["M9", 29.160, 179.000], ["M9", 29.160, 180.600], ["M9", 29.160, 182.200], ["M9", 16.660, 167.800], ["M9", 16.660, 169.400], ["M9", 16.660, 171.000], ["M9", 16.660, 172.600], ["M9", 16.660, 174.200], ["M9", 16.660, 175.800], ["M9", 16.660, 177.400], ["M9", 16.660, 179.000], ["M9", 16.660, 180.600], ["M9", 16.660, 182.200],
  ["M9", 79.160, 17.800], ["M9", 79.160, 19.400], ["M9", 79.160, 21.000], ["M9", 79.160, 22.600], ["M9", 79.160, 24.200], ["M9", 79.160, 25.800], ["M9", 79.160, 27.400], ["M9", 79.160, 29.000], ["M9", 79.160, 30.600], ["M9", 79.160, 32.200], ["M9", 66.660, 17.800], ["M9", 66.660, 19.400], ["M9", 66.660, 21.000], ["M9", 66.660, 22.600], ["M9", 66.660, 24.200], ["M9", 66.660, 25.800], ["M9", 66.660, 27.400], ["M9", 66.660, 29.000], ["M9", 66.660, 30.600], ["M9", 66.660, 32.200],
  ["M9", 79.160, 117.800], ["M9", 79.160, 119.400], ["M9", 79.160, 121.000], ["M9", 79.160, 122.600], ["M9", 79.160, 124.200], ["M9", 79.160, 125.800], ["M9", 79.160, 127.400], ["M9", 79.160, 129.000], ["M9", 79.160, 130.600], ["M9", 79.160, 132.200], ["M9", 66.660, 117.800], ["M9", 66.660, 119.400], ["M9", 66.660, 121.000], ["M9", 66.660, 122.600], ["M9", 66.660, 124.200], ["M9", 66.660, 125.800], ["M9", 66.660, 127.400], ["M9", 66.660, 129.000], ["M9", 66.660, 130.600], ["M9", 66.660, 132.200],
  ["M9", 129.160, 67.800], ["M9", 129.160, 69.400], ["M9", 129.160, 71.000], ["M9", 129.160, 72.600], ["M9", 129.160, 74.200], ["M9", 129.160, 75.800], ["M9", 129.160, 77.400], ["M9", 129.160, 79.000], ["M9", 129.160, 80.600], ["M9", 129.160, 82.200], ["M9", 116.660, 67.800], ["M9", 116.660, 69.400], ["M9", 116.660, 71.000], ["M9", 116.660, 72.600], ["M9", 116.660, 74.200], ["M9", 116.660, 75.800], ["M9", 116.660, 77.400], ["M9", 116.660, 79.000], ["M9", 116.660, 80.600], ["M9", 116.660, 82.200],
  ["M9", 129.160, 167.800], ["M9", 129.160, 169.400], ["M9", 129.160, 171.000], ["M9", 129.160, 172.600], ["M9", 129.160, 174.200], ["M9", 129.160, 175.800], ["M9", 129.160, 177.400], ["M9", 129.160, 179.000], ["M9", 129.160, 180.600], ["M9", 129.160, 182.200], ["M9", 116.660, 167.800], ["M9", 116.660, 169.400], ["M9", 116.660, 171.000], ["M9", 116.660, 172.600], ["M9", 116.660, 174.200], ["M9", 116.660, 175.800], ["M9", 116.660, 177.400], ["M9", 116.660, 179.000], ["M9", 116.660, 180.600], ["M9", 116.660, 182.200],
  ["M9", 179.160, 17.800], ["M9", 179.160, 19.400], ["M9", 179.160, 21.000], ["M9", 179.160, 22.600], ["M9", 179.160, 24.200], ["M9", 179.160, 25.800], ["M9", 179.160, 27.400], ["M9", 179.160, 29.000], ["M9", 179.160, 30.600], ["M9", 179.160, 32.200], ["M9", 166.660, 17.800], ["M9", 166.660, 19.400], ["M9", 166.660, 21.000], ["M9", 166.660, 22.600], ["M9", 166.660, 24.200], ["M9", 166.660, 25.800], ["M9", 166.660, 27.400], ["M9", 166.660, 29.000], ["M9", 166.660, 30.600], ["M9", 166.660, 32.200],
  ["M9", 179.160, 117.800], ["M9", 179.160, 119.400], ["M9", 179.160, 121.000], ["M9", 179.160, 122.600], ["M9", 179.160, 124.200], ["M9", 179.160, 125.800], ["M9", 179.160, 127.400], ["M9", 179.160, 129.000], ["M9", 179.160, 130.600], ["M9", 179.160, 132.200], ["M9", 166.660, 117.800], ["M9", 166.660, 119.400], ["M9", 166.660, 121.000], ["M9", 166.660, 122.600], ["M9", 166.660, 124.200], ["M9", 166.660, 125.800], ["M9", 166.660, 127.400], ["M9", 166.660, 129.000], ["M9", 166.660, 130.600], ["M9", 166.660, 132.200],
  ["M9", 229.160, 67.800], ["M9", 229.160, 69.400], ["M9", 229.160, 71.000], ["M9", 229.160, 72.600], ["M9", 229.160, 74.200], ["M9", 229.160, 75.800], ["M9", 229.160, 77.400], ["M9", 229.160, 79.000], ["M9", 229.160, 80.600], ["M9", 229.160, 82.200], ["M9", 216.660, 67.800], ["M9", 216.660, 69.400], ["M9", 216.660, 71.000], ["M9", 216.660, 72.600], ["M9", 216.660, 74.200], ["M9", 216.660, 75.800], ["M9", 216.660, 77.400], ["M9", 216.660, 79.000], ["M9", 216.660, 80.600], ["M9", 216.660, 82.200],
  ["M9", 229.160, 167.800], ["M9", 229.160, 169.400], ["M9", 229.160, 171.000], ["M9", 229.160, 172.600], ["M9", 229.160, 174.200], ["M9", 229.160, 175.800], ["M9", 229.160, 177.400], ["M9", 229.160, 179.000], ["M9", 229.160, 180.600], ["M9", 229.160, 182.200], ["M9", 216.660, 167.800], ["M9", 216.660, 169.400], ["M9", 216.660, 171.000], ["M9", 216.660, 172.600], ["M9", 216.660, 174.200], ["M9", 216.660, 175.800], ["M9", 216.660, 177.400], ["M9", 216.660, 179.000], ["M9", 216.660, 180.600], ["M9", 216.660, 182.200],
]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through pss_reset_sync, and reach only the asynchronous clears of the synchronizers (u_core_reset_sync, u_apb_reset_sync, u_apb_reset_core_sync). Through them each first flop (reset_meta_q) reaches only the second (reset_sync_q), and the second reaches only the D pin of the synchronizer's clocked copy (reset_clocked_q), from which the logic and the gated valid and ready outputs take their reset. No other register and no output is reached (make reset-paths)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "the reset synchronizers are bypassed in the test modes and the tester drives both resets into the clocked reset copies (reset_clocked_q, scan flops)"

[[crossing]]
scheme = "static"
from = ["tbuf_*", "axi_*", "stage_*", "state_*", "bin_*", "apb_*"]
modes = ["shift", "capture"]
reason = "functional inputs carry no data in the test modes and are held by the tester"

# Handshakes between the core and APB domains
# Names are those of the final netlist, where each register goes by its
# output net at the top.
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req", "cmd_ack", "st_req"]
reason = "configuration request, command acknowledge and status request levels into the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_ack", "cmd_req", "st_ack"]
reason = "configuration acknowledge, command request and status acknowledge levels into the core domain"

[[crossing]]
scheme = "qualified"
from = ["cfg_snapshot"]
reason = "configuration snapshot, held stable while cfg_ack is high and captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["cmd_release"]
reason = "release bit of the command register, written with cmd_req and read only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["st_snapshot"]
reason = "status snapshot, held stable while st_req is high and captured on the synchronized request"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; scan_out is tied low in the RTL"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]",
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]"]
reason = "every burst is 256 bytes and starts on a 256-byte boundary of the image, so the low eight address bits are zero"

[[allow]]
what = "constant_output"
names = ["axi_bready"]
reason = "write responses are always accepted, during a core reset too, so that a reset alone drains every outstanding response"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "EXOKAY counts as OKAY, so bit 1 alone tells an error response (SLVERR, DECERR) from a good one"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "three lockup latches a chain, one at each crossing from group k into group k+1, hold shift data from the falling edge of group k until group k+1 rises; the group 0 tail after group 3 needs none"
