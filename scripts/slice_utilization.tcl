# usage: DB=build/rdm_slice/<stage>.odb openroad -exit -no_init scripts/slice_utilization.tcl

set target 52.0
set halo 2.0

if {[catch {
  read_db $::env(DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(DB) holds no block"
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # cells: logic, taps, clock and repair buffers; no fill, no decap
  set cells 0.0
  set count 0
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "fakeram7_64x256"} {
        lappend banks [$inst getBBox]
      }
      continue
    }
    if {[regexp {^(FILLER|FILL|DECAP)} [$master getName]]} {
      continue
    }
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
  if {[llength $banks] != 4} {
    error "expected four fakeram7_64x256, found [llength $banks]"
  }

  # banks with their halos, clipped to the core; the halos of a stacked
  # pair overlap, so the area is that of the union
  set margin [expr {round($halo * $dbu)}]
  set boxes {}
  set xs {}
  set ys {}
  foreach box $banks {
    set left [expr {max([$box xMin] - $margin, [$core xMin])}]
    set right [expr {min([$box xMax] + $margin, [$core xMax])}]
    set bottom [expr {max([$box yMin] - $margin, [$core yMin])}]
    set top [expr {min([$box yMax] + $margin, [$core yMax])}]
    lappend boxes [list $left $bottom $right $top]
    lappend xs $left $right
    lappend ys $bottom $top
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set blocked 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
          set blocked [expr {$blocked + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }

  set scale [expr {double($dbu) * $dbu}]
  set core_area [expr {double([$core dx]) * [$core dy] / $scale}]
  set blocked [expr {$blocked / $scale}]
  set cells [expr {$cells / $scale}]
  set available [expr {$core_area - $blocked}]
  if {$available <= 0} {
    error "no core area left beside the banks"
  }
  set utilization [expr {100.0 * $cells / $available}]
  puts [format "core %.1f um2, banks with halos %.1f um2, left %.1f um2" $core_area $blocked $available]
  puts [format "standard cells %d, area %.1f um2" $count $cells]
  puts [format "utilization %.2f%% (target %.1f%%)" $utilization $target]
} message]} {
  puts "FAIL slice_utilization: $message"
  exit 1
}

if {$utilization > $target} {
  puts [format "FAIL slice_utilization: %.2f%% is above %.1f%%" $utilization $target]
  exit 1
}
puts "PASS slice_utilization"
