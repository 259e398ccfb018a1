# Scan shift mode

# Every scan flop takes SI, every clock gate is open and the roots take their shift line taps.
set_case_analysis 1 [get_ports scan_en]

source constraints/test_clock.sdc

# Shift-group clocks
# Root k takes tap k of the shared shift line, so the groups arrive up to
# 2.8 ns apart at SS. The mean arrival of scan_clk over all of them lies
# between groups 1 and 2, far from the group 0 registers at the chain ends.
# A clock at each root output gives the scan ports group 0's own mean. The
# taps get no clock, so that OpenSTA finds each tap as the common pin of two
# group clocks and credits its pessimism.
# Group 0 root, tap 0
create_generated_clock -name scan_clk_g0 -source [get_ports scan_clk] -combinational [get_pins u_clk_group0.u_mode_mux.u_mux/Y]
# Group 1 root, tap 1
create_generated_clock -name scan_clk_g1 -source [get_ports scan_clk] -combinational [get_pins u_clk_group1.u_mode_mux.u_mux/Y]
# Group 2 root, tap 2
create_generated_clock -name scan_clk_g2 -source [get_ports scan_clk] -combinational [get_pins u_clk_group2.u_mode_mux.u_mux/Y]
# Group 3 root, tap 3
create_generated_clock -name scan_clk_g3 -source [get_ports scan_clk] -combinational [get_pins u_clk_group3.u_mode_mux.u_mux/Y]
set_clock_uncertainty -setup 150 [get_clocks scan_clk_g*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk_g*]

set scan_port_clock scan_clk_g0
source constraints/test_ports.sdc

# Functional inputs
# Every path from them ends at a pin excluded below, so their delay only
# completes the port constraints.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 1000 [ports_by input $functional_ports]
set_input_delay {*}$outside -min 0 [ports_by input $functional_ports]

# Functional paths
# Up to 2.8 ns of stagger lies between groups on functional paths, which shift
# never samples. The exclusions below name the capturing pins by cell type, so
# they follow the scan netlist. Chain paths into SI, the scan ports and the
# clock structure stay timed.

# A scan flop loads SI while scan_en is high, so its D pin is not sampled.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]

# scan_en forces every clock gate open, so the gate's enable is ignored.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]

# Each SRAM wrapper holds ce_in low while scan_en is high, so the macro ignores its inputs.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && lib_pin_name != clk"]
