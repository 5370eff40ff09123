# usage: [MODE=func|shift CORNER=slow|fast] sta -no_init -exit scripts/flat_timing.tcl
#   TOP_NETLIST, TOP_SPEF, SLICE_NETLIST, SLICE_SPEF default to the final
#   netlists and parasitics under build/. Without MODE and CORNER the script
#   runs itself once for each mode and corner, one corner a session.

set name flat_timing

if {![info exists ::env(MODE)] || ![info exists ::env(CORNER)]} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set failed {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      puts "mode $mode, corner $corner"
      if {[catch {exec sta -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr}]} {
        lappend failed $mode/$corner
      }
    }
  }
  if {[llength $failed] > 0} {
    puts "FAIL $name: [join $failed {, }]"
    exit 1
  }
  puts "PASS $name"
  exit 0
}

proc input {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file readable $path]} {
    error "cannot read $path ($variable)"
  }
  return $path
}

proc ps {seconds} {
  return [sta::format_time $seconds 1]
}

if {[catch {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  switch $corner {
    slow { set code SS }
    fast { set code FF }
    default { error "unknown corner $corner" }
  }
  set sdc [input SDC constraints/icefield_rdm_$mode.sdc]
  set top_netlist [input TOP_NETLIST build/icefield_rdm/6_final.v]
  set top_spef [input TOP_SPEF build/icefield_rdm/6_final.spef]
  set slice_netlist [input SLICE_NETLIST build/rdm_slice/6_final.v]
  set slice_spef [input SLICE_SPEF build/rdm_slice/6_final.spef]

  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
  set nldm $platform/lib/NLDM
  set libs [concat \
    [glob -nocomplain $nldm/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_${code}_nldm_211120.lib.gz] \
    [glob -nocomplain $nldm/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_${code}_nldm_220122.lib.gz] \
    [glob -nocomplain $nldm/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${code}_nldm_220123.lib]]
  if {[llength $libs] != 15} {
    error "expected 15 cell libraries in $nldm, found [llength $libs]"
  }
  lappend libs $nldm/fakeram7_64x256.lib
  foreach lib $libs {
    read_liberty $lib
  }

  # the slice netlist defines rdm_slice, so the top links flat through it
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design icefield_rdm
  set slices [get_cells -quiet u_slice*]
  if {[llength $slices] != 8} {
    error "expected eight slice instances, found [llength $slices]"
  }
  if {[llength [get_cells -quiet u_slice0/*]] == 0} {
    error "u_slice0 has no cells, the slice netlist did not link"
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
  report_parasitic_annotation

  # paths through the slice boundary, clock pins aside
  set boundary {}
  foreach pin [get_pins u_slice*/*] {
    if {![string match clk [get_property $pin lib_pin_name]] && [get_name $pin] ne "clk"} {
      lappend boundary $pin
    }
  }
  puts "slice boundary pins [llength $boundary]"
  set figures {}
  foreach delay {max min} label {setup hold} {
    set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no $label path crosses a slice boundary"
    }
    set slack [[lindex $ends 0] slack]
    puts "worst $label path across the slice boundary, slack [ps $slack] ps"
    report_checks -path_delay $delay -through $boundary -format full_clock -digits 1
    dict set figures crossing_$label $slack
  }

  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns [sta::total_negative_slack_cmd min]
  puts [format "%s %s: setup WNS %s ps, TNS %s ps; hold WNS %s ps, TNS %s ps" $mode $corner \
    [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns]]
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
} message]} {
  puts "FAIL $name: $message"
  exit 1
}

if {$setup_wns < 0 || $hold_wns < 0} {
  puts [format "FAIL %s: negative slack in %s at %s (setup %s ps, hold %s ps)" $name $mode $corner \
    [ps $setup_wns] [ps $hold_wns]]
  exit 1
}
puts "PASS $name $mode $corner"
