set start [clock seconds]
source flow/settings_$::env(KIND).tcl
source flow/settings_backend.tcl
source flow/libs_backend.tcl
source flow/stage_report.tcl
source scripts/eco_m2_pins.tcl
source scripts/eco_place.tcl
source scripts/extract_apart.tcl
source scripts/eco_split.tcl
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_db $out/fix.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/fix.spef
}
set clock_ports [get_ports -quiet {clk ring_clk}]
if {[llength $clock_ports]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# the closure stage's router can stop on a pin without access point and go
# on in the same session, where the stopped attempt's wires stay in the
# router's memory and some violations never clear (fix-slice-16, 1,623 left
# after 60 iterations). In a new session the nets of each violation are
# routed again from new guides
set report $out/fix_drc.rpt
if {![file exists $report]} {
  error "clean: $report is missing"
}
set nets {}
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "clean: net $name of $report not found"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
close $handle
puts "clean: [dict size $nets] nets in the violations of the closure stage"

set rerouted {}
set violations 0
if {[dict size $nets]} {
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set rerouted [reroute_nets $block $nets $boxes clean]
  set violations [drt::detailed_route_num_drvs]
}

write_db $out/clean.odb
annotate_extracted_apart $out/clean.odb $out/clean.spef

# the rerouted wires differ, so slew misses get their driver and setup
# misses the cells of their worst path one flavour faster, which keeps every
# footprint and wire; registers and the clock tree keep theirs
proc faster_flavour {master_name} {
  if {![regexp {^(.*)_(L|R)$} $master_name -> base flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_[dict get {R L L SL} $flavour]]
  expr {$twin eq "NULL" ? "" : $twin}
}
proc swap_faster {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|DLL|DHL|SDF|DFF)} [$master getName]]} {
    return 0
  }
  set twin [faster_flavour [$master getName]]
  if {$twin eq "" || [$twin getWidth] != [$master getWidth]} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

set slew_swapped 0
for {set round 0} {$round < 2 && [sta::max_slew_violation_count] > 0} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $slew_text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      error "clean: slew report line not read: $line"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [$net getSigType] ne "CLOCK"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set count 0
  dict for {name inst} $drivers {
    set before [[$inst getMaster] getName]
    if {[swap_faster $inst]} {
      incr count
      puts "clean: slew at the loads of $name, $before to [[$inst getMaster] getName]"
    } else {
      puts "clean: slew at the loads of $name ($before) left, no faster flavour"
    }
  }
  incr slew_swapped $count
  if {!$count} {
    break
  }
}

set setup_swapped 0
set setup_cells {}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -scenes slow] {
  foreach path_pin [lrange [[$path_end path] pins] 1 end] {
    set inst [$path_pin instance]
    if {$inst eq "NULL" || [$path_pin is_top_level_port]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [[$db_inst getMaster] getName]]} {
      break
    }
    if {![dict exists $setup_cells [$db_inst getName]]} {
      dict set setup_cells [$db_inst getName] 1
      incr setup_swapped [swap_faster $db_inst]
    }
  }
}
puts "clean: $slew_swapped drivers for slew and $setup_swapped cells on setup misses one flavour faster"
if {$slew_swapped || $setup_swapped} {
  write_db $out/clean.odb
}

# the next larger size of a cell's kind and flavour, with the same pins
proc larger_size {master} {
  set pattern {^(.+)x([0-9p]+f?)_(ASAP7_75t_[A-Z]+)$}
  if {[$master isSequential] || ![regexp $pattern [$master getName] -> base - flavour]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp $pattern [$other getName] -> other_base - other_flavour]
          || $other_base ne $base || $other_flavour ne $flavour || [$other getWidth] <= [$master getWidth]} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      if {$best eq "" || [$other getWidth] < [$best getWidth]} {
        set best $other
      }
    }
  }
  return $best
}

# the worst slew at a pin over both corners, in the report's unit
proc worst_pin_slew {pin} {
  set worst 0.0
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_slews -corner $corner $pin
    set text [sta::redirect_string_end]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $values]} {
      error "clean: no slew read at [get_full_name $pin]: $text"
    }
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$values])}]
  }
  return $worst
}

# a slew driver already in the fastest flavour takes the next larger size of
# its kind and flavour where its own output is slow; where its output is
# sharp and the loads' slew comes from the wire, as at the far end of the
# top's long scan-enable nets (wire4196, 30 ps at its output and 353 ps at
# its far loads, clean-top-2), the far half of its loads gets a buffer of its
# own cell. Changed and new cells are legalised with every other cell
# locked, and their nets are routed again
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set sized {}
set split {}
set split_slew_share 0.5
foreach line [split $slew_text "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin [get_pins -quiet [lindex $line 0]]
  set limit [lindex $line 1]
  if {$pin eq "" || ![string is double -strict $limit]} {
    error "clean: slew report line not read: $line"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $sized [[$driver getInst] getName]]
      || [dict exists $split [$net getName]]} {
    continue
  }
  set inst [$driver getInst]
  set before [[$inst getMaster] getName]
  if {[regexp {^clean_split_} [$inst getName]]} {
    continue
  }
  set driver_slew [worst_pin_slew [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
  if {$driver_slew < $split_slew_share * $limit && ![llength [$net getBTerms]]} {
    set index 0
    while {[$block findInst clean_split_$index] ne "NULL"} {
      incr index
    }
    set buffer [split_far_loads $block $net clean_split_$index 4]
    if {$buffer eq ""} {
      puts "clean: slew at the loads of [$inst getName] ($before) left, too few loads to split"
      continue
    }
    $buffer setPlacementStatus PLACED
    dict set split [$net getName] $buffer
    puts [format "clean: slew at the loads of %s (%s, %.1f ps at its output), far loads split to %s" \
      [$inst getName] $before $driver_slew [$buffer getName]]
    continue
  }
  set larger [larger_size [$inst getMaster]]
  if {$larger eq ""} {
    puts "clean: slew at the loads of [$inst getName] ($before) left, no larger size"
    continue
  }
  $inst swapMaster $larger
  dict set sized [$inst getName] $inst
  puts "clean: slew at the loads of [$inst getName], $before to [$larger getName]"
}
set changed $sized
dict for {name buffer} $split {
  dict set changed [$buffer getName] $buffer
}
if {[dict size $split]} {
  global_connect
}
if {[dict size $changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set size_nets {}
  set boxes {}
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set size_nets [$net getName] $net
      }
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set size_rerouted [reroute_nets $block $size_nets $boxes clean_size]
  set violations [drt::detailed_route_num_drvs]
  dict for {name net} $size_rerouted {
    dict set rerouted $name $net
  }
  write_db $out/clean.odb
  annotate_extracted_apart $out/clean.odb $out/clean.spef
}
puts "clean: [dict size $split] nets split for slew"
puts "clean: [dict size $sized] slew drivers sized up"

write_stage_timing clean
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_stage_summary clean $start drc $violations nets_rerouted [dict size $rerouted] \
  cells_swapped [expr {$slew_swapped + $setup_swapped}] cells_resized [dict size $sized] cells_added [dict size $split] slew_violations [sta::max_slew_violation_count]
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain, see $out/clean_drc.rpt"
}
