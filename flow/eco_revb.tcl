set start [clock seconds]
source flow/settings_$::env(KIND).tcl
source flow/settings_backend.tcl
source flow/libs_backend.tcl
source flow/stage_report.tcl
source scripts/eco_m2_pins.tcl
source scripts/eco_place.tcl
source scripts/extract_apart.tcl
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_db $::env(START_DB)
set ::clock_tree_built 1
source $platform/setRC.tcl
if {$::env(KIND) eq "top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# the start's extracted parasitics go in ahead of the constraints, as in the
# repair stage, so that the port budgets see the routed clock arrivals
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
set clock_ports [get_ports -quiet {clk ring_clk}]
if {[llength $clock_ports]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# cells and pins of the start
set block [ord::get_db_block]
set db [ord::get_db]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set cells_before {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# patch from the netlist comparison
set handle [open $::env(EDITS)]
set edits {}
while {[gets $handle line] >= 0} {
  lappend edits [regexp -all -inline {\S+} $line]
}
close $handle

# names of flattened instances keep their brackets escaped, as the netlist
# reader stores them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

# new cells, each output on a net of its own
set new_cells {}
foreach edit $edits {
  lassign $edit kind name master
  if {$kind ne "cell"} {
    continue
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell [db_name $name]]
  dict set new_cells [db_name $name] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block [db_name $name]/[[$iterm getMTerm] getName]]
      $iterm connect $net
    }
  }
}

# the loads of each changed output move to its new driver; the old driver
# keeps the loads inside the old module, and the patch may read it
set keeps {}
foreach edit $edits {
  if {[lindex $edit 0] eq "keep"} {
    dict lappend keeps [lindex $edit 1]/[lindex $edit 2] [lindex $edit 3]/[lindex $edit 4]
  }
}
set old_drivers {}
foreach edit $edits {
  lassign $edit kind old_name old_pin new_name new_pin
  if {$kind ne "output"} {
    continue
  }
  set old_iterm [find_iterm $old_name $old_pin]
  set new_net [[find_iterm $new_name $new_pin] getNet]
  set net [$old_iterm getNet]
  set kept [expr {[dict exists $keeps $old_name/$old_pin] ? [dict get $keeps $old_name/$old_pin] : {}}]
  set kept [lmap pin $kept {db_name $pin}]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $pin in $kept} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $new_net
  }
  lappend old_drivers [[$old_iterm getInst] getName]
}

# inputs of the new cells
foreach edit $edits {
  lassign $edit kind name pin source source_name source_pin
  if {$kind ne "pin"} {
    continue
  }
  set net [[find_iterm $source_name $source_pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $source_name/$source_pin, which $name/$pin reads, is on no net"
  }
  set iterm [find_iterm $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# cells that drive nothing any more go, and then their drivers in turn
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set removed 0
set candidates $old_drivers
while {[llength $candidates]} {
  set name [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $registers $name]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![$iterm isOutputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend candidates [[$driver getInst] getName]
        }
      }
    }
  }
  # a removed cell's sites are filled again, since the final fill stays
  fill_footprint $block $inst [[$inst getMaster] getWidth] REVB_FOOTPRINT_
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [dict size $new_cells] cells added, $removed removed"

# each new cell aims at the middle of the placed cells that it meets, and
# takes the flavour of the fill it replaces, so the implant layers stay as
# they were
set targets [eco_targets $new_cells]
lassign [place_in_fill $block $new_cells $targets REVB_FILLER_ 1] fill_removed fill_added swapped
puts "eco: fill $fill_removed out, $fill_added in; $swapped new cells take the flavour of the fill they replace"
global_connect
check_placement -verbose

# a new cell within eco_setup_margin of a setup miss takes the fast flavour.
# The twin has the same footprint and pins, so placement and routing are as
# without it; the clip's two new cells on one lane's accumulate path left
# -12.7 ps at func SS in their fill's flavour (eco-revb-9). Slack here is
# the placement estimate for new nets and the start's extraction for the
# rest, as with ECO_STOP=placed; that estimate read no miss where the routed
# layout read -12.7 ps, so the margin is 40 ps
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
# worst setup slack through a pin at the slow corner, ps; 1e3 for none
proc through_slack {pin} {
  set path_end [lindex [sta::find_timing_paths -path_delay max -through $pin -scenes slow] 0]
  expr {$path_end eq "" ? 1e3 : [$path_end slack] * 1e12}
}
set eco_setup_margin 40.0
set fast_new 0
foreach name [lsort -dictionary [dict keys $new_cells]] {
  set inst [dict get $new_cells $name]
  if {![regexp {^(.*)_(L|R)$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set worst 1e3
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [through_slack [get_pins $name/[[$iterm getMTerm] getName]]]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst < $eco_setup_margin} {
    set twin [$db findMaster ${base}_SL]
    if {$twin eq "NULL"} {
      error "eco: no fast twin of [[$inst getMaster] getName]"
    }
    $inst swapMaster $twin
    incr fast_new
    puts [format "eco: %s to %s at %.1f ps" $name [$twin getName] $worst]
  }
}
puts "eco: $fast_new new cells to the fast flavour"
set new_slacks {}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_slacks [through_slack [get_pins $name/[[$iterm getMTerm] getName]]]
    }
  }
}
puts [format "eco: worst setup slack at a new cell's output %.1f ps over %d outputs" [tcl::mathfunc::min {*}$new_slacks] [llength $new_slacks]]
report_wns -digits 1
report_tns -digits 1

# figures against the start
set added 0
set resized 0
set moved 0
set fill_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} {
    if {[string match REVB_FILLER_* $name]} {
      incr fill_added
    }
    continue
  }
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved; fill $fill_removed out, $fill_added in"

# ECO_STOP=placed ends here with timing before the route: new nets take
# placement estimates, and the start's extraction is read again over them
# for every net that it names
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(START_SPEF)
  }
  set patch_pins {}
  dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend patch_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  write_stage_timing eco_placed
  sta::redirect_file_begin $out/eco_placed_patch.rpt
  report_checks -path_delay max -scenes slow -through $patch_pins -group_path_count 20 -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -scenes slow -through $patch_pins -group_path_count 200 -format end -digits 1
  sta::redirect_file_end
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  write_stage_summary eco_placed $start cells_added $added cells_removed $removed cells_resized $resized \
    cells_moved $moved fill_removed $fill_removed fill_added $fill_added
  exit
}

# nets whose pins changed are routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}

# nets on M2 pins near the change whose wire meets the pin across a router
# tile edge, which stop the router (DRT-1231, see the repair stage)
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area_box {}
dict for {name inst} $new_cells {
  set box [$inst getBBox]
  if {![llength $area_box]} {
    set area_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $area_box x1 y1 x2 y2
  set area_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
lassign $area_box x1 y1 x2 y2
set area_box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
set rerouted [reroute_nets $block $rerouted [list $area_box] eco]
set violations [drt::detailed_route_num_drvs]

# layout and netlists first, since extraction drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
write_sdc $out/6_final.sdc

annotate_extracted_apart $out/6_final.odb $out/6_final.spef

# setup misses on the routed patch: the path's data cells one flavour
# faster, which keeps every footprint and wire, so the extraction stands. The
# slice's patch left one endpoint at -1.2 ps through new cells in R
# (signoff-revb-slice-6)
set revb_setup_margin 3.0
set path_swapped 0
set seen {}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $revb_setup_margin -scenes slow] {
  foreach path_pin [lrange [[$path_end path] pins] 1 end] {
    set inst [$path_pin instance]
    if {$inst eq "NULL" || [$path_pin is_top_level_port]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]
        || [dict exists $seen [$db_inst getName]]} {
      continue
    }
    dict set seen [$db_inst getName] 1
    set clock_cell 0
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell || ![regexp {^(.*)_(L|R)$} [$master getName] -> base flavour]} {
      continue
    }
    set twin [$db findMaster ${base}_[dict get {R L L SL} $flavour]]
    if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
      $db_inst swapMaster $twin
      incr path_swapped
      puts "eco: [$db_inst getName] to [$twin getName] on a path at [format %.1f [expr {[$path_end slack] * 1e12}]] ps"
    }
  }
}
puts "eco: $path_swapped cells on paths under $revb_setup_margin ps one flavour faster"
if {$path_swapped} {
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog -remove_cells $fill_cells $out/6_final.v
  write_verilog -include_pwr_gnd $out/6_final_pg.v
}
write_stage_timing eco
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_stage_summary eco $start drc $violations cells_added $added cells_removed $removed \
  cells_resized $resized cells_moved $moved fill_removed $fill_removed fill_added $fill_added \
  nets_rerouted [dict size $rerouted] slew_violations [sta::max_slew_violation_count]
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain, see $out/eco_drc.rpt"
}
