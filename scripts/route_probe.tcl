# usage: KIND=slice|top DB=build/LEVEL/place.odb OUT=FILE.rpt openroad -exit -no_init scripts/route_probe.tcl
#   Global route of a placed database with the back end's layers and
#   adjustments, no repair, to judge a floorplan before the clock tree. The
#   congestion regions go to OUT; the table of usage and overflow is printed.
source flow/settings_$::env(KIND).tcl
source flow/settings_backend.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_db $::env(DB)

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
adjust_routing_layers $layer_adjustment $max_signal_layer
global_route -congestion_iterations $congestion_iterations -congestion_report_file $::env(OUT) \
  -allow_congestion -verbose
