source flow/settings_$::env(KIND).tcl
source flow/libs.tcl
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
read_db $out/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$::env(KIND) eq "top"} {
  # the platform gives M8 and M9 no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# global placement, pins of the slice follow the cells
global_placement -skip_io -density $place_density
if {$::env(KIND) eq "slice"} {
  set_io_pin_constraint -pin_names [get_ports $pin_north] -region top:*
  set_io_pin_constraint -pin_names [get_ports $pin_south] -region bottom:*
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096
}
if {$place_timing_driven} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -routability_driven -density $place_density
}

# scan chains by location
source scripts/scan_stitch.tcl

# electrical repair and legal placement; repair puts its buffers on the
# wires, over the macros too, so an incremental global placement moves them
# into the rows before legalization
estimate_parasitics -placement
repair_design
global_placement -incremental -density $place_density
detailed_placement
optimize_mirroring
check_placement

# reports at the slow corner
estimate_parasitics -placement
sta::redirect_file_begin $out/place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end

# utilization: cell area over the rows, which the taps cut back to the
# macros' halos, so the rows are the core less the macros and halos
set block [ord::get_db_block]
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
set utilization [expr {100.0 * $cells / $rows}]
set handle [open $out/place_util.txt w]
puts $handle [format "cell area %.1f um2" [expr {$cells / $scale}]]
puts $handle [format "row area %.1f um2" [expr {$rows / $scale}]]
puts $handle [format "utilization %.1f%%" $utilization]
puts $handle [format "instances %d" [llength [$block getInsts]]]
close $handle
puts [format "utilization %.1f%%" $utilization]
report_wns
report_tns

write_db $out/place.odb
write_verilog $out/place.v
write_def $out/place.def
