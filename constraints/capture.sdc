# Scan capture mode, at the shift rate

# Flops load D and the roots pass scan_clk undelayed.
set_case_analysis 0 [get_ports scan_en]

source constraints/test_clock.sdc
set scan_port_clock scan_clk
source constraints/test_ports.sdc

# Functional inputs
# They are static in capture and reach registers of both functional domains,
# whose trees are not balanced against each other, so they are bounded like
# the outputs.
set_max_delay 4000 -ignore_clock_latency -from [ports_by input $functional_ports]
# No hold check on the static functional inputs, see above.
set_false_path -hold -from [ports_by input $functional_ports]
