# Extracted parasitics of a routed stage
# The kit has one set of extraction rules. Extracted in a session with two
# corners, only one of them gets the parasitics, so the SPEF is written once
# and read back for every corner.
proc read_extracted_parasitics {stage} {
  global build_dir corners platform
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  foreach corner $corners { read_spef -corner $corner $build_dir/$stage.spef }
}
