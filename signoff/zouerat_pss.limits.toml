# Zouerat-PSS sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed instances; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# core clock, 1.06 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# APB clock, 200 MHz, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan clock, 250 MHz, in both test modes
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.150]

# tile-buffer read and write ports
[[timing.port]]
name = "tbuf_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# state bus, both directions
[[timing.port]]
name = "state_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# binning bus, both directions
[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# AXI4 master
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# stage status, freeze and requests
[[timing.port]]
name = "stage_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# APB slave, on the APB clock
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# one tile slot every 256 cycles in each direction
[[goal]]
figure = "bench_save_tile_cycles"
max = 256

[[goal]]
figure = "bench_restore_tile_cycles"
max = 256

# outline frozen at RTL freeze: 266.544 x 192.240 um die (core 262.224 x 187.92 um,
# 1.395:1), 54% starting utilization of cells and macros over the core
[[goal]]
figure = "die_area_um2"
max = 51241
