# usage: LEVEL=rdm_slice|icefield_rdm DB=build/<level>/<stage>.odb [SPEF=...] [CORNER=slow|fast]
#        openroad -exit -no_init scripts/clock_report.tcl
# Without CORNER the script runs itself once for each corner.

set name clock_report

# the banks must lead the registers that drive them by at least
# 63 ps of bank hold less 33 ps of fastest clock to output
set least_bank_lead 30.0

if {![info exists ::env(CORNER)]} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set failed 0
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    puts "corner $corner"
    if {[catch {exec openroad -exit -no_init -threads $threads [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  if {$failed} {
    puts "FAIL $name: a corner failed"
    exit 1
  }
  puts "PASS $name"
  exit 0
}

proc summary {label values} {
  if {[llength $values] == 0} {
    puts "$label: none"
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s: %d pins, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $label [llength $values] $low $high $mean [expr {$high - $low}]]
  return $mean
}

# clock arrival of a clock pin in ps, late or early
proc latency {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::format_time [$path arrival] 3]
}

if {[catch {
  set level $::env(LEVEL)
  set corner $::env(CORNER)
  switch $corner {
    slow { set code SS }
    fast { set code FF }
    default { error "unknown corner $corner" }
  }
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
  set nldm $platform/lib/NLDM
  set libs [concat \
    [glob -nocomplain $nldm/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_${code}_nldm_211120.lib.gz] \
    [glob -nocomplain $nldm/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_${code}_nldm_220122.lib.gz] \
    [glob -nocomplain $nldm/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${code}_nldm_220123.lib] \
    $nldm/fakeram7_64x256.lib]
  if {[llength $libs] != 16} {
    error "expected 15 cell libraries and the SRAM view in $nldm, found [expr {[llength $libs] - 1}]"
  }
  if {$level eq "icefield_rdm"} {
    set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : "build/rdm_slice/rdm_slice_$corner.lib"}]
    lappend libs $slice_lib
  }
  foreach lib $libs {
    if {![file readable $lib]} {
      error "cannot read $lib"
    }
    read_liberty $lib
  }
  read_db $::env(DB)
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "parasitics from $::env(SPEF)"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }

  # a clock port that still drives the sinks by itself has no tree to report
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set root_loads [llength [$root getITerms]]
  puts "clk port net loads $root_loads"
  if {$root_loads > 64} {
    error "no clock tree: the clk port drives $root_loads pins directly"
  }

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # clock pins by kind: banks or hardened slices, and registers
  set macros {}
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in {fakeram7_64x256 rdm_slice}} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {$level eq "icefield_rdm"} {
    set macros [get_pins -quiet u_slice*/clk]
  }
  if {[llength $registers] == 0} {
    error "no register clock pins"
  }

  foreach min_max {max min} {
    set values_registers {}
    foreach pin $registers {
      lappend values_registers {*}[latency $pin $min_max]
    }
    set values_macros {}
    foreach pin $macros {
      lappend values_macros {*}[latency $pin $min_max]
    }
    set label [expr {$min_max eq "max" ? "late" : "early"}]
    set register_mean [summary "$corner $label registers" $values_registers]
    set macro_label [expr {$level eq "rdm_slice" ? "banks" : "slice clock pins"}]
    summary "$corner $label $macro_label" $values_macros
    if {[llength $values_registers] != [llength $registers]} {
      error "[expr {[llength $registers] - [llength $values_registers]}] register clock pins have no clock arrival"
    }
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1

  # bank lead over the registers that drive the bank inputs
  if {$level eq "rdm_slice"} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend inputs $pin
      }
    }
    set driver_values {}
    foreach pin [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      foreach clock_pin [get_pins -of_objects $pin -filter "is_clock == 1"] {
        lappend driver_values {*}[latency $clock_pin max]
      }
    }
    set bank_values {}
    foreach pin $macros {
      lappend bank_values {*}[latency $pin max]
    }
    if {[llength $driver_values] == 0 || [llength $bank_values] != 4} {
      error "cannot find the bank clock pins or the registers that drive the banks"
    }
    set driver_mean [summary "$corner registers driving the banks" $driver_values]
    set bank_mean [summary "$corner banks" $bank_values]
    set lead [expr {$driver_mean - $bank_mean}]
    puts [format "bank_clock_lead %.1f ps (least %.1f ps)" $lead $least_bank_lead]
    if {$lead < $least_bank_lead} {
      puts [format "FAIL %s: banks lead the registers that drive them by %.1f ps at %s, less than %.1f ps" \
        $name $lead $corner $least_bank_lead]
      exit 1
    }
  }
} message]} {
  puts "FAIL $name: $message"
  exit 1
}
puts "PASS $name $::env(CORNER)"
