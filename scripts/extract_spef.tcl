# the SPEF of a routed database, with the platform's rules; called by
# annotate_extracted_apart (scripts/extract_apart.tcl), never writes a database
foreach name {EXTRACT_ODB EXTRACT_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "extract: $name is not set"
  }
}
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_SPEF)] written"
