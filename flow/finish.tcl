# Fill, parasitics, final timing and the DEF for streaming
source flow/setup.tcl
source flow/extract.tcl
read_stage eco_last_route2
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Reports on extracted parasitics
# The layout is saved before extraction, which drops the router's patches.
save_stage finish
write_def $build_dir/finish.def
write_verilog $build_dir/final.v

# Stream-out technology
# The platform's layer properties name its LEFs relative to the flow folder,
# so a copy lists every LEF of this block by absolute path.
set lyt [read [open $platform/KLayout/asap7.lyt]]
set lefs [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {format "<lef-files>%s</lef-files>" [file normalize $lef]}]
regsub {<lef-files>[^<]*</lef-files>} $lyt [join $lefs "\n   "] lyt
set out [open $build_dir/klayout.lyt w]
puts -nonewline $out $lyt
close $out

read_extracted_parasitics finish
report_timing_summary finish
