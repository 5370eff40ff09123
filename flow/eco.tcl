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
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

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

# wires of every net that touches a new, resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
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
