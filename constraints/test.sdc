# Scan clock and tester ports of the shift and capture modes

# Clock
# The group roots and the APB clock mux select scan_clk in both test modes.
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode selects the scan clock at every root.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# Tester ports
# The chains start and end in group 0 registers. The resets are driven by the
# tester here, because the reset synchronizers are bypassed.
port_budget scan_clk 1000 {scan_in* scan_out* core_rst_n presetn}

# Functional outputs
# They carry no data in the test modes and their registers lie in all four
# groups, up to 1.4 ns apart in shift, so they are bounded like static pins
# instead of being port paths of scan_clk.
set functional_ports {tbuf_* axi_* stage_* state_* bin_* apb_*}
set_max_delay 4000 -ignore_clock_latency -to [ports_by output $functional_ports]
# No hold check on the static functional outputs, see above.
set_false_path -hold -to [ports_by output $functional_ports]
