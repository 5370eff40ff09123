set start [clock seconds]
source flow/settings_$::env(KIND).tcl
source flow/settings_backend.tcl
source flow/libs_backend.tcl
source flow/stage_report.tcl
source flow/route_detours.tcl
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$::env(KIND) eq "top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
set_dont_use $dont_use
keep_port_feedthroughs
set block [ord::get_db_block]
set detours {}

# layers and capacity
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
adjust_routing_layers $layer_adjustment $max_signal_layer
global_route -allow_congestion -congestion_iterations $congestion_iterations {*}$grt_timing_options \
  -congestion_report_file $out/grt_congestion.rpt -verbose

# repair against the routed estimate, twice at most. The incremental reroute
# of the repaired nets cannot move the others, and where the cells it reached
# were full it left nets on long detours (35 in the reorder bank, with
# GRT-0115), so the slice's estimate read 155 ps worse than the one that the
# repair had worked on. Where it ends with congestion (GRT-0116), or such a
# detour carries a setup miss, every net is routed again, and that route may
# not end with overflow. A full reroute where the incremental one had left
# neither took the slice to -218.2 ps with 13 such detours (grt-slice-9), so
# it is not run then.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  report_wns -digits 1
  report_worst_slack -min -digits 1
  if {$round > 1 && [sta::worst_slack_cmd max] > -$grt_setup_tolerance} {
    break
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  if {"setup" in $timing_repair} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent {*}$repair_timing_options
  }
  if {"hold" in $timing_repair} {
    unset_dont_use [get_lib_cells $hold_cells]
    set held {}
    if {$::env(KIND) eq "top"} {
      set held [hold_broadcast_trunk "" $hold_margin]
    }
    repair_timing -hold -hold_margin $hold_margin
    foreach net $held {
      unset_dont_touch [sta::find_net $net]
    }
    set_dont_use [get_lib_cells $hold_cells]
  }
  detailed_placement
  check_placement
  set congested [catch {global_route -end_incremental -congestion_iterations $congestion_iterations \
    {*}$grt_timing_options} message]
  if {$congested && ![string match *GRT-0116* $message]} {
    error $message
  }
  # a congested incremental reroute leaves nets without a route, which the
  # estimate refuses (EST-0005, grt-top-14), so the full reroute follows
  # at once
  set detours {}
  if {!$congested} {
    estimate_parasitics -global_routing
    report_wns -digits 1
    set detours [late_detours [wire_detours $block grt]]
  }
  puts "grt: round $round, congestion $congested, [llength $detours] detoured nets on setup misses after the incremental reroute"
  if {$congested || [llength $detours]} {
    grt::clear_route_guides
    global_route -congestion_iterations $congestion_iterations {*}$grt_timing_options \
      -congestion_report_file $out/grt_congestion_$round.rpt -verbose
    estimate_parasitics -global_routing
    report_wns -digits 1
    set detours [late_detours [wire_detours $block grt]]
    puts "grt: round $round, [llength $detours] detoured nets on setup misses after the full reroute"
  }
}

estimate_parasitics -global_routing
write_stage_timing grt
report_wns -digits 1
report_tns -digits 1
write_db $out/grt.odb
write_stage_summary grt $start overflow 0 late_detours [llength $detours]
