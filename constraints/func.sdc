# Functional mode

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Group roots and the APB clock mux pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Tile buffer
port_budget core_clk 330 {tbuf_*}

# State and binning buses
port_budget core_clk 380 {state_* bin_*}

# AXI master
port_budget core_clk 470 {axi_*}

# Stage status, freeze and requests
port_budget core_clk 510 {stage_*}

# Scan ports
# The chains end in group 0 registers and the ports are static here, so they
# get half a period, like any other core port.
port_budget core_clk 470 {scan_in* scan_out*}

# APB slave
port_budget pclk 2000 {apb_*}

# Core and APB crossings
# Handshakes and status copies pass only through two-flop synchronizers or as
# data held stable under a synchronized request, so each crossing is bounded by
# one core period instead of being timed as a synchronous path, and has no
# hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# No hold check across the asynchronous domains, see above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# No hold check across the asynchronous domains, see above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Resets
# Both resets are asserted asynchronously and reach only the asynchronous clears
# of their synchronizers (u_core_reset_sync for core_rst_n, u_apb_reset_sync and
# u_apb_reset_core_sync for presetn). Through those clears the first flop of each
# synchronizer (reset_meta_q) reaches only the second (reset_sync_q), and the
# second reaches only the D pin of the same synchronizer's clocked copy
# (reset_clocked_q), which samples the assertion so that every register and
# every gated output takes it at one edge, as make reset-paths lists. No other
# register and no output is reached, so the resets are bounded to one core
# period and have no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# No hold check on the asynchronous resets, see above.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Scan inputs
# With scan_en low every scan flop takes D, as its Liberty function says, so
# no SI pin is sampled here. The kit's scan flops carry SI setup and hold arcs
# that do not depend on SE, so case analysis cannot turn them off. Chain paths
# are timed in shift at both corners.
# The exceptions start from the registers and the scan inputs, not from the
# clocks. An exception from a clock is carried on every clock-pin arrival with
# its 19,000 SI pins, which made reading one register's clock arrival take
# about 70 ms. No other input reaches an SI pin, and an input named in an
# exception counts as asynchronous, so the functional inputs stay out.
set scan_inputs(core_clk) [get_pins -of_objects [all_registers -clock core_clk] -filter "lib_pin_name == SI"]
set scan_inputs(pclk) [get_pins -of_objects [all_registers -clock pclk] -filter "lib_pin_name == SI"]
set launch(core_clk) [concat [all_registers -clock core_clk] [get_ports scan_in*]]
set launch(pclk) [all_registers -clock pclk]
# SI is not sampled in this mode, see above.
set_false_path -from $launch(core_clk) -to $scan_inputs(core_clk)
# SI is not sampled in this mode, see above.
set_false_path -from $launch(pclk) -to $scan_inputs(pclk)
# Chain links between the domains stay crossings, which keep a bound; one
# scan_clk period, since SI is not sampled here.
set_max_delay 4000 -ignore_clock_latency -from $launch(core_clk) -to $scan_inputs(pclk)
# Chain links into the core domain, see above.
set_max_delay 4000 -ignore_clock_latency -from $launch(pclk) -to $scan_inputs(core_clk)
