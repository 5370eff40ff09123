# usage: [MODE=func|shift CORNER=slow|typical|fast] sta -no_init -exit scripts/flat_timing.tcl
#   TOP_NETLIST, TOP_SPEF, SLICE_NETLIST, SLICE_SPEF default to the final
#   netlists and parasitics under build/. Without MODE and CORNER the script
#   runs itself once for each mode and corner, one corner a session. The
#   functional sessions also report the flat clock tree (flat_clock).

set name flat_timing

if {![info exists ::env(MODE)] || ![info exists ::env(CORNER)]} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set failed {}
  foreach mode {func shift} {
    foreach corner {slow typical fast} {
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

# clock arrival of a leaf clock pin in ps, late or early
proc latency {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [sta::format_time [$path arrival] 3]
}

proc summary {label pins min_max} {
  if {[llength $pins] == 0} {
    error "$label: no pins"
  }
  set values [lmap pin $pins {latency $pin $min_max}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-40s %6d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
    $label [llength $values] $low $mean $high [expr {$high - $low}]]
  return [list $low $mean $high]
}

if {[catch {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  switch $corner {
    slow { set code SS }
    typical { set code TT }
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

  # port budgets count from the mean clock arrival over every register of
  # the flat layout, slices' registers included, where sign-off counts them
  # from the top's registers alone; the SDC is read again once the tree has
  # parasitics. Port paths are reported, and the verdict rests on the paths
  # between registers
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # the top's SDC has no SRAM, so the slice's SRAM derates are set here
  set ram [get_lib_cells */fakeram7_64x256]
  set_timing_derate -cell_delay -early 0.90 $ram
  set_timing_derate -cell_delay -late 1.10 $ram
  set_timing_derate -cell_check -early 1.10 $ram
  set_timing_derate -cell_check -late 1.10 $ram
  puts [format "port budgets from the mean arrival of clk at %.1f ps" [mean_clock_arrival clk]]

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

  set all_setup [sta::worst_slack_cmd max]
  set all_hold [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns [sta::total_negative_slack_cmd min]
  puts [format "%s %s, every path with ports: setup WNS %s ps, TNS %s ps; hold WNS %s ps, TNS %s ps" $mode $corner \
    [ps $all_setup] [ps $setup_tns] [ps $all_hold] [ps $hold_tns]]
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1

  # between registers, the slices' and the top's
  set registers [all_registers -clock_pins]
  set captures [all_registers -data_pins]
  foreach delay {max min} variable {setup_wns hold_wns} {
    set ends [find_timing_paths -path_delay $delay -from $registers -to $captures -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no $delay path between registers"
    }
    set $variable [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
  }
  puts [format "%s %s, between registers: setup WNS %s ps, hold WNS %s ps" $mode $corner \
    [ps $setup_wns] [ps $hold_wns]]

  # how many register endpoints fail, one path each
  foreach delay {max min} label {setup hold} {
    set failing [find_timing_paths -path_delay $delay -from $registers -to $captures \
      -slack_max -1e-15 -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach end $failing {
      set total [expr {$total + [$end slack]}]
    }
    puts [format "%s %s, between registers: %d %s endpoints fail, TNS %s ps" $mode $corner \
      [llength $failing] $label [ps $total]]
  }
  report_checks -path_delay max -from $registers -to $captures -digits 1
  report_checks -path_delay min -from $registers -to $captures -digits 1
} message]} {
  puts "FAIL $name: $message"
  exit 1
}

# flat clock tree; the shift mode runs on the same tree, so the functional
# sessions report it
set clock_failed 0
if {$mode eq "func" && [catch {
  # the clock network and the arrivals are read from the search without
  # starting it, so it is run here
  sta::find_timing

  # every clock net driver must be annotated, inside the slices as well
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} {
      continue
    }
    if {$pin_name in $sources} {
      lappend missing $pin_name
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
      continue
    }

    # an output that drives nothing (a clock tree dummy load) has no parasitics
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $pin_name
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] clock net drivers have no or partial parasitics: [lrange $missing 0 4]"
  }

  # register clock pins: top registers by clock, slice registers and banks by slice
  set top_registers {}
  set slice_registers {}
  set banks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    set inside [regexp {^(u_slice[0-9]+)/} $pin_name -> slice]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256"} {
      lappend banks $pin
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "$pin_name is on [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    if {$inside} {
      dict lappend slice_registers $slice $pin
      if {$clock ne "clk"} {
        error "$pin_name inside a slice is on $clock"
      }
    } else {
      dict lappend top_registers $clock $pin
    }
  }
  if {[dict size $slice_registers] != 8} {
    error "registers found in [dict size $slice_registers] slices, not eight"
  }
  if {[llength $banks] != 32} {
    error "expected 32 banks, found [llength $banks]"
  }
  if {![dict exists $top_registers clk]} {
    error "no top register on clk"
  }

  # the cells inside each slice that its clk pin drives
  set slice_roots {}
  foreach slice $slices {
    foreach pin [get_pins -of_objects [get_nets [get_full_name $slice]/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        lappend slice_roots $pin
      }
    }
  }
  if {[llength $slice_roots] < 8} {
    error "the slice clk pins drive [llength $slice_roots] cells"
  }

  # insertion delay, late and early with the SDC derates (1.05 and 0.95)
  puts "flat clock tree, $corner"
  foreach clock [dict keys $top_registers] {
    foreach min_max {max min} label {late early} {
      summary "$corner $clock $label top registers" [dict get $top_registers $clock] $min_max
    }
  }
  set all_slice_registers [concat {*}[dict values $slice_registers]]
  foreach min_max {max min} label {late early} {
    summary "$corner clk $label slice registers" $all_slice_registers $min_max
  }
  foreach slice [lsort [dict keys $slice_registers]] {
    summary "$corner clk late $slice registers" [dict get $slice_registers $slice] max
  }
  summary "$corner clk late cells on the slice clk pins" $slice_roots max
  summary "$corner clk late banks" $banks max

  # skew over every register on clk, top and slices
  set clock_registers [concat [dict get $top_registers clk] $all_slice_registers]
  lassign [summary "$corner clk late all registers" $clock_registers max] low mean high
  summary "$corner clk early all registers" $clock_registers min
  puts [format "flat_clock %s clk: insertion %.1f to %.1f ps late, skew %.1f ps" \
    $corner $low $high [expr {$high - $low}]]
  foreach check {setup hold} {
    puts [format "flat_clock %s worst %s skew %.1f ps" $corner $check [worst_clock_skew -$check]]
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1

  # the same arrivals from path reports to registers in the slices and at the top;
  # path ends die with the next search, so their figures are taken first
  foreach label {slice top} {
    set data_pins {}
    foreach pin [all_registers -edge_triggered -data_pins] {
      if {[string match u_slice* [get_full_name $pin]] == ($label eq "slice")} {
        lappend data_pins $pin
      }
    }
    foreach delay {max min} check {setup hold} arrival {min max} {
      set compared {}
      foreach end [find_timing_paths -path_delay $delay -to $data_pins -group_path_count 1 -endpoint_path_count 1] {
        set clock_path [$end target_clk_path]
        if {$clock_path ne "NULL"} {
          lappend compared [list [$end pin] [$clock_path pin] [sta::format_time [$end target_clk_delay] 3]]
        }
      }
      if {[llength $compared] == 0} {
        error "no $check path to a $label register with a capture clock"
      }
      foreach item $compared {
        lassign $item end_pin clock_pin path_figure
        set own_figure [latency $clock_pin $arrival]
        report_checks -path_delay $delay -to $end_pin -format full_clock -digits 1
        puts [format "cross-check %s %s: path report %.3f ps, clock report %.3f ps at %s" \
          $label $check $path_figure $own_figure [get_full_name $clock_pin]]
        if {abs($path_figure - $own_figure) > 0.1} {
          error "the path report puts [get_full_name $clock_pin] at $path_figure ps, the clock figures at $own_figure ps"
        }
      }
    }
  }
} message]} {
  puts "FAIL flat_clock: $message"
  set clock_failed 1
} elseif {$mode eq "func"} {
  puts "PASS flat_clock $corner"
}

if {$setup_wns < 0 || $hold_wns < 0} {
  puts [format "FAIL %s: negative slack in %s at %s (setup %s ps, hold %s ps)" $name $mode $corner \
    [ps $setup_wns] [ps $hold_wns]]
  exit 1
}
if {$clock_failed} {
  exit 1
}
puts "PASS $name $mode $corner"
