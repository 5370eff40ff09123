# one line of figures a stage, ps and um2, for the run records
proc write_stage_summary {stage start args} {
  set out $::env(OUT_DIR)
  set figures [list stage $stage time_s [expr {[clock seconds] - $start}]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend figures setup_wns_${corner} [format %.1f [expr {1e12 * min(0.0, [sta::worst_slack_scene $scene max])}]]
    lappend figures setup_tns_${corner} [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    lappend figures hold_worst_${corner} [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }

  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  lappend figures cells $cells area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]

  lappend figures {*}$args
  set handle [open $out/${stage}_summary.txt w]
  puts $handle $figures
  close $handle
  puts "summary $figures"
}

proc write_stage_timing {stage} {
  set out $::env(OUT_DIR)
  sta::redirect_file_begin $out/${stage}_timing.rpt
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1
  }
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}

# extraction with the platform's rules, read back for both corners; ASAP7
# has one rule set, so both corners take the same file
proc annotate_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
