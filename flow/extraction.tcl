# Extracted parasitics for timing
#
# OpenSTA times with parasitics read from SPEF only, so the extraction is
# written out and read back for each corner. Until this was done the
# stages reported placement estimates as routed figures.
proc load_extracted_parasitics {spef} {
  if {![info exists ::extraction_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
