# Scan clock of the shift and capture modes

# The group roots and the APB clock mux select scan_clk in both test modes.
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode selects the scan clock at every root.
set_case_analysis 1 [get_ports test_mode]
