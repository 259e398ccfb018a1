# Scan shift mode

# Every scan flop takes SI, every clock gate is open and the roots add their delay lines.
set_case_analysis 1 [get_ports scan_en]

source constraints/test.sdc

# Functional inputs
# Every path from them ends at a pin excluded below, so their delay only
# completes the port constraints.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 1000 [ports_by input $functional_ports]
set_input_delay {*}$outside -min 0 [ports_by input $functional_ports]

# Functional paths
# Up to 1.4 ns of stagger lies between groups on functional paths, which shift
# never samples. The exclusions below name the capturing pins by cell type, so
# they follow the scan netlist. Chain paths into SI, the scan ports and the
# clock structure stay timed.

# A scan flop loads SI while scan_en is high, so its D pin is not sampled.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]

# scan_en forces every clock gate open, so the gate's enable is ignored.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]

# Each SRAM wrapper holds ce_in low while scan_en is high, so the macro ignores its inputs.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && lib_pin_name != clk"]
