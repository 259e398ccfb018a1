# Scan capture mode, at the shift rate

# Flops load D and the roots pass scan_clk undelayed.
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# With scan_en low every scan flop takes D, so no SI pin is sampled. The
# kit's scan flops carry SI arcs that do not depend on SE, so case analysis
# cannot turn them off. Chain paths are timed in shift.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI"]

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
