source flow/settings_top.tcl
source flow/lefs.tcl
source flow/libs.tcl
set out $::env(OUT_DIR)

read_verilog $out/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# slices by master, in name order, slice 0 west
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set count [llength $slices]
if {$count != 8} {
  error "expected eight $slice_master instances, found $count"
}

# outline from the slice: a row of slices with plain channels, and the strip
# above; the core leaves two rows free at the north edge for the outer rail
set master [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set site_width 0.054
set row_height 0.270
# the slice pitch is a multiple of both the site and the M5 track pitch
# (0.432 um), so that place_macro leaves every slice where it is asked to be
set grid 0.432
set pitch [expr {ceil(($slice_width + $slice_channel) / $grid) * $grid}]
set width [expr {($count - 1) * $pitch + ceil($slice_width / $site_width) * $site_width}]
set height [expr {ceil(($port_band + $slice_height + $strip_height) / $row_height) * $row_height}]
set margin [expr {2 * $row_height}]
# the core starts a row above the south edge, since pdngen drops the vias of
# a rail that lies on the die edge
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 $row_height $width [expr {$height - $margin}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, aspect %.2f" $width $height [expr {$width / $height}]]

set x 0.0
foreach name $slices {
  place_macro -macro_name $name -location "$x $port_band" -orientation R0
  set x [expr {$x + $pitch}]
}

# no rows in the channels: a halo of the whole channel on each side leaves
# no sliver of row, whose rails the grid would not reach
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {$pitch - $slice_width}] -halo_width_y $slice_halo

# top logic: the ring at the west end, the datapath at the centre
set strip_bottom [ord::microns_to_dbu [expr {$port_band + $slice_height + $slice_halo}]]
set strip_top [ord::microns_to_dbu [expr {$height - $margin}]]
set centre [expr {$width / 2}]
set fences [list \
  ring 0 $ring_width $ring_instances \
  centre [expr {$centre - $centre_width / 2}] [expr {$centre + $centre_width / 2}] $centre_instances]
foreach {name left right patterns} $fences {
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  puts "region $name: [llength $members] instances"
  if {[llength $members] == 0} {
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] $strip_bottom [ord::microns_to_dbu $right] $strip_top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# decoder ports on the south edge under their slice pins, on M3, because the
# band's M5 straps could land on an M5 port; a buffer in the band joins each
# port to its slice pin
set port_layer [[ord::get_db_tech] findLayer M3]
set port_width [ord::dbu_to_microns [$port_layer getWidth]]
set port_length 0.072
foreach name $slices {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match dec_* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set ports [[$iterm getNet] getBTerms]
    if {[llength $ports] != 1} {
      error "$name/$pin does not go straight to a port"
    }
    set box [$iterm getBBox]
    place_pin -pin_name [[lindex $ports 0] getName] -layer M3 -force_to_die_boundary \
      -location "[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0" \
      -pin_size "$port_width $port_length"
  }
}

# other pins: datapath and clock at the north centre, ring west, scan north,
# completion in the middle channel at the south edge
set left_pins [expr {$centre - $pin_centre_width / 2}]
set right_pins [expr {$centre + $pin_centre_width / 2}]
set channel_left [expr {($count / 2 - 1) * $pitch + $slice_width}]
set_io_pin_constraint -pin_names [get_ports $pin_centre] -region top:$left_pins-$right_pins

# the top's own chains are stitched only at placement, so their ports have
# no loads yet and are kept near their flops, the core chains at the centre
# and the ring chain at the west end
set chain_ports {}
foreach {clock chains} $scan_chains {
  set ports {}
  foreach chain $chains {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  if {$clock eq "clk"} {
    set_io_pin_constraint -pin_names [get_ports $ports] -region top:$left_pins-$right_pins
  } else {
    set_io_pin_constraint -pin_names [get_ports $ports] -region top:0-$ring_width
  }
  lappend chain_ports {*}$ports
}
set_io_pin_constraint -pin_names [get_ports $pin_west] \
  -region left:[ord::dbu_to_microns $strip_bottom]-[ord::dbu_to_microns $strip_top]

# the slice chains' ports above their slice, in the order in which the
# chains are stitched; their lock-up latches are not placed yet, so the
# ports would otherwise lose the way to their slice
set number 0
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  set ports {}
  for {set chain 0} {$chain < $scan_slice_chains} {incr chain} {
    set port [expr {$number * $scan_slice_chains + $chain}]
    lappend ports "scan_in\[$port\]" "scan_out\[$port\]"
  }
  set_io_pin_constraint -pin_names [get_ports $ports] \
    -region top:[ord::dbu_to_microns [$box xMin]]-[ord::dbu_to_microns [$box xMax]]
  lappend chain_ports {*}$ports
  incr number
}

set north {}
foreach port [get_ports $pin_north] {
  if {[get_full_name $port] ni $chain_ports} {
    lappend north $port
  }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names [get_ports dec_done_*] -region bottom:$channel_left-[expr {$channel_left + $slice_channel}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096

report_design_area
write_db $out/floorplan.odb
