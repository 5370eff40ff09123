source flow/settings_$::env(KIND).tcl
source flow/settings_backend.tcl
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

set block [ord::get_db_block]
set db [ord::get_db]

# the scan swap recreates every flop outside its fence, so the members are
# found again by name
if {$::env(KIND) eq "top"} {
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set patterns [set [$region getName]_instances]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          break
        }
      }
    }
    puts "fence [$region getName]: [llength [$group getInsts]] instances"
  }
}

# the legalizer keeps cells without a group out of every fence, so a cell
# that global placement or repair left within a fence's span joins its group
# by x alone, because the fences fill the strip's height and some cells are
# left just below the lowest row
proc join_fences {block} {
  set band_top [ord::microns_to_dbu $::port_band]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $band_top} {
      continue
    }
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
        }
      }
    }
  }
  return $joined
}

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

# broadcast trunk: every net from the top into the slices gets a repeater
# above each slice between its driver and its farthest pin, at that slice's
# pin position, and more between them where a gap exceeds the stage length;
# the status nets from the slices to the top get repeaters the same way,
# from the slice pin toward their loads
if {$::env(KIND) eq "top"} {
  set slice_origin {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      regexp {([0-9]+)$} [$inst getName] -> index
      dict set slice_origin $index [lindex [$inst getLocation] 0]
      set trunk_y [expr {[[$inst getBBox] yMax] + [ord::microns_to_dbu $trunk_offset]}]
    }
  }
  set trunk_master [$db findMaster $trunk_buffer]
  set stage_length [ord::microns_to_dbu $trunk_stage_length]
  set trunk_nets {}
  set status_nets {}
  foreach net [$block getNets] {
    set driver NULL
    set source NULL
    set pins {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        } elseif {[$iterm isOutputSignal]} {
          set source $iterm
        }
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver ne "NULL" && [llength $pins] > 0} {
      lappend trunk_nets $net $driver $pins
    } elseif {$source ne "NULL" && [llength $loads] > 0 && [llength [$net getBTerms]] == 0} {
      lappend status_nets $net $source $loads
    }
  }

  set repeaters 0
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_row 0

  # one repeater at x on the band row of the net, driven by upstream
  proc add_repeater {block master x y upstream} {
    upvar repeaters repeaters
    set name trunk_$repeaters
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation [expr {$x - [$master getWidth] / 2}] $y
    $repeater setPlacementStatus PLACED
    set stage [odb::dbNet_create $block ${name}_out]
    [$repeater findITerm A] connect $upstream
    [$repeater findITerm Y] connect $stage
    incr repeaters
    return $stage
  }

  foreach {net driver pins} $trunk_nets {
    set net_y [expr {$trunk_y + ($band_row % $trunk_rows) * $row_height}]
    incr band_row
    set source_x [lindex [$driver getLocation] 0]
    set pin_by_slice {}
    foreach iterm $pins {
      regexp {([0-9]+)$} [[$iterm getInst] getName] -> index
      dict set pin_by_slice $index $iterm
      set box [$iterm getBBox]
      set offset [expr {([$box xMin] + [$box xMax]) / 2 - [dict get $slice_origin $index]}]
    }
    set west {}
    set east {}
    foreach index [lsort -integer [dict keys $slice_origin]] {
      set x [expr {[dict get $slice_origin $index] + $offset}]
      if {$x < $source_x} {
        set west [linsert $west 0 [list $index $x]]
      } else {
        lappend east [list $index $x]
      }
    }
    foreach side [list $west $east] {
      set last -1
      set position 0
      foreach stop $side {
        if {[dict exists $pin_by_slice [lindex $stop 0]]} {
          set last $position
        }
        incr position
      }
      set upstream $net
      set previous $source_x
      foreach stop [lrange $side 0 $last] {
        lassign $stop index x
        set steps [expr {int(ceil(abs($x - $previous) / double($stage_length)))}]
        for {set step 1} {$step < $steps} {incr step} {
          set between [expr {$previous + ($x - $previous) * $step / $steps}]
          set upstream [add_repeater $block $trunk_master $between $net_y $upstream]
        }
        set upstream [add_repeater $block $trunk_master $x $net_y $upstream]
        if {[dict exists $pin_by_slice $index]} {
          set iterm [dict get $pin_by_slice $index]
          $iterm disconnect
          $iterm connect $upstream
        }
        set previous $x
      }
    }
  }

  # status nets: the repeaters run from the slice pin to the loads' mean x,
  # and the loads move to the last one
  foreach {net source loads} $status_nets {
    set net_y [expr {$trunk_y + ($band_row % $trunk_rows) * $row_height}]
    incr band_row
    set box [$source getBBox]
    set start [expr {([$box xMin] + [$box xMax]) / 2}]
    set target 0
    foreach iterm $loads {
      incr target [lindex [[$iterm getInst] getLocation] 0]
    }
    set target [expr {$target / [llength $loads]}]
    set steps [expr {int(ceil(abs($target - $start) / double($stage_length)))}]
    if {$steps < 1} {
      continue
    }
    set upstream $net
    for {set step 0} {$step < $steps} {incr step} {
      set x [expr {$start + ($target - $start) * $step / $steps}]
      set upstream [add_repeater $block $trunk_master $x $net_y $upstream]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  puts "trunk: [expr {[llength $trunk_nets] / 3}] broadcast and [expr {[llength $status_nets] / 3}] status nets,\
    $repeaters repeaters, [join_fences $block] in fences"

  # a buffer at every port that switches; the decoder ports' buffers start
  # at their port, in the band under the slices
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
}

# port buffers of the slice; buffer_ports leaves out inputs under case
# analysis, so any port that still meets logic gets one from insert_buffer.
# The net between port and buffer is kept from repair, since setup repair
# takes out buffers. A dont-touch buffer instead stops repair_design, which
# cannot move its input pin onto a new net (RSZ-3006).
proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# ports that switch: no clock, no unread input, no output held by a tie cell
proc switching_ports {block} {
  set clock_ports [lmap port [get_ports -quiet {clk ring_clk}] {get_full_name $port}]
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports
        || [llength [$net getITerms]] == 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {[$bterm getIoType] eq "OUTPUT" && $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend ports $bterm
  }
  return $ports
}

if {$::env(KIND) eq "slice"} {
  set port_buffer BUFx2_ASAP7_75t_R
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  set inserted 0
  foreach bterm [switching_ports $block] {
    if {[port_buffer_of $bterm] ne ""} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set port [get_ports [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell $port_buffer -location $location
    } else {
      insert_buffer -load_pins $port -buffer_cell $port_buffer -location $location
    }
    incr inserted
  }
  set kept 0
  foreach bterm [switching_ports $block] {
    set inst [port_buffer_of $bterm]
    if {$inst eq ""} {
      error "port [$bterm getName] has no buffer of its own"
    }
    [$bterm getNet] setDoNotTouch 1
    incr kept
  }
  puts "port buffers: $kept, $inserted of them from insert_buffer"
}

# electrical repair and legal placement; repair puts its buffers on the
# wires, over the macros too, so an incremental global placement moves them
# into the rows before legalization
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
if {$::env(KIND) eq "top"} {
  split_slow_nets $split_buffer $split_group
  puts "cells joining fences after repair: [join_fences $block]"
}
global_placement -incremental -density $place_density
detailed_placement
optimize_mirroring

# the fences are dissolved once their cells are legal, because later clock
# and repair buffers would be kept out of them, and check_placement stops
# with a range error on a design that has groups
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
check_placement

# setup repair on the legal placement: sizing and buffering of the paths
# that the RTL leaves within reach, then legal placement again
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -max_passes 20
detailed_placement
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
