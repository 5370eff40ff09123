set start [clock seconds]
source flow/settings_$::env(KIND).tcl
source flow/settings_backend.tcl
source flow/libs_backend.tcl
source flow/stage_report.tcl
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$::env(KIND) eq "top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
set_dont_use $dont_use
keep_port_feedthroughs
foreach corner {slow fast} {
  read_spef -corner $corner $out/route.spef
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set block [ord::get_db_block]

# placement before the repair, to find the cells that it adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# only new and resized cells may move in legalization
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
adjust_routing_layers $layer_adjustment $max_signal_layer
global_route -start_incremental
repair_design
if {"setup" in $timing_repair} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
}
if {"hold" in $timing_repair} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_cells]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of every net that touches a new, resized or moved cell are routed
# again, and so are those of the cells beside them: with their wires kept,
# the router found no access point on a neighbour's pin (DRT-1231) and
# stopped in its third pass
set bucket [ord::microns_to_dbu 2.0]
set reach [ord::microns_to_dbu 1.0]
set grid {}
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / [ord::microns_to_dbu 0.27]}]
  for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
    dict lappend grid $row,$x $inst
  }
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
set near {}
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / [ord::microns_to_dbu 0.27]}]
  for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
    for {set x [expr {([$box xMin] - $reach) / $bucket}]} {$x <= ([$box xMax] + $reach) / $bucket} {incr x} {
      if {[dict exists $grid $r,$x]} {
        foreach other [dict get $grid $r,$x] {
          dict set near [$other getName] $other
        }
      }
    }
  }
}
set touched {}
dict for {name inst} $near {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] cells changed, [dict size $near] cells beside them"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]

write_db $out/eco.odb
write_def $out/eco.def
annotate_extracted $out/eco.spef
write_stage_timing eco
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_stage_summary eco $start drc $violations nets_rerouted [dict size $touched]
# the sign-off routing check judges what is left, so the stage keeps its database
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain, see $out/eco_drc.rpt"
}
