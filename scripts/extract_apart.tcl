# Extraction in a session of its own. extract_parasitics encodes every wire
# of the database anew and drops the router's patches, so a database written
# after it in the same session is no longer the routed one: the top's closure
# stage wrote its layout again after extraction for two flavour swaps, and a
# new router session then read about 117,000 violations in it. Here the
# stage's database is written first, a second openroad reads that file and
# writes the SPEF, and this session reads the SPEF back for both corners, so
# its own wires stay as routed and may be written again.
proc annotate_extracted_apart {odb spef} {
  set script scripts/extract_spef.tcl
  set log [file rootname $spef]_extract.log
  set env_odb [list EXTRACT_ODB=$odb EXTRACT_SPEF=$spef]
  if {[catch {exec env {*}$env_odb openroad -exit -no_init -threads $::env(THREADS) -log $log $script >@ stdout 2>@ stderr} message]} {
    error "extraction of $odb failed, see $log: $message"
  }
  if {![file exists $spef]} {
    error "extraction of $odb wrote no $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
