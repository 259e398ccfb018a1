# Tester ports of the shift and capture modes

source constraints/common.sdc

# Tester ports
# The chains start and end in group 0 registers, whose clock is
# $scan_port_clock. The resets are driven by the tester here, because the
# reset synchronizers are bypassed. Each one then reaches the D pins of its
# clocked reset copies (reset_clocked_q), which are scan flops of group 0.
port_budget $scan_port_clock 1000 {scan_in* scan_out*}
port_budget scan_clk 1000 {core_rst_n presetn}

# Functional outputs
# They carry no data in the test modes and their registers lie in all four
# groups, up to 2.8 ns apart in shift, so they are bounded like static pins
# instead of being port paths of scan_clk.
set functional_ports {tbuf_* axi_* stage_* state_* bin_* apb_*}
set_max_delay 4000 -ignore_clock_latency -to [ports_by output $functional_ports]
# No hold check on the static functional outputs, see above.
set_false_path -hold -to [ports_by output $functional_ports]
