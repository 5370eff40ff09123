source flow/settings_slice.tcl
source flow/lefs.tcl
source flow/libs.tcl
set out $::env(OUT_DIR)

read_verilog $out/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# outline on the site and row grid; the core leaves two rows free at the
# north and south edges so that the outer rails keep their vias
set site_width 0.054
set row_height 0.270
set width [expr {round($die_width / $site_width) * $site_width}]
set height [expr {round($die_height / $row_height) * $row_height}]
set margin [expr {2 * $row_height}]
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 $margin $width [expr {$height - $margin}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# banks by master, in name order
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
  error "expected four $ram_master instances, found [llength $rams]"
}

set master [[ord::get_db] findMaster $ram_master]
set ram_width [ord::dbu_to_microns [$master getWidth]]
set ram_height [ord::dbu_to_microns [$master getHeight]]
set lower [expr {round($south_band / $row_height) * $row_height}]
set east [expr {$width - $ram_width}]

# the lower pair first, then the upper pair on top of what was placed, since
# place_macro snaps the pins onto their tracks
foreach name [lrange $rams 0 1] x [list 0 $east] orient [lrange $ram_orient 0 1] {
  place_macro -macro_name $name -location "$x $lower" -orientation $orient
}
set placed [[$block findInst [lindex $rams 0]] getBBox]
set upper [expr {[ord::dbu_to_microns [$placed yMax]] + $ram_gap}]
if {$upper + $ram_height > $height - 2 * $ram_halo} {
  error "banks do not fit under the north band"
}
foreach name [lrange $rams 2 3] x [list 0 $east] orient [lrange $ram_orient 2 3] {
  place_macro -macro_name $name -location "$x $upper" -orientation $orient
}

# taps, and no rows inside the halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

# pins
set_io_pin_constraint -pin_names [get_ports $pin_north] -region top:*
set_io_pin_constraint -pin_names [get_ports $pin_south] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096

report_design_area
write_db $out/floorplan.odb
