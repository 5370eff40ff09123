# Load split of a routed net whose loads stay over the slew limit when its
# driver has no faster flavour: the loads are cut in two at the median of
# the axis along which they spread most, and the half away from the driver
# gets a buffer of the driver's own cell at its middle. The caller places the
# buffer and routes both nets again.

# the middle of an instance's pin, dbu
proc split_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Returns the new buffer, or "" where the net has fewer than min_loads loads.
# The buffer stands at the middle of its loads, unplaced
proc split_far_loads {block net buffer_name min_loads} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    error "split: [$net getName] has no single cell driver"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[split_pin_xy $iterm]]
    }
  }
  if {[llength $loads] < $min_loads} {
    return ""
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver_at [lindex [split_pin_xy $driver] [expr {$axis - 1}]]
  set median [lindex [lindex $sorted $half] $axis]
  set far [expr {$driver_at >= $median ? $low : $high}]

  set master [[$driver getInst] getMaster]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  if {$buffer eq "NULL"} {
    error "split: $buffer_name not made"
  }
  set new_net [odb::dbNet_create $block ${buffer_name}_net]
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$buffer findITerm [$mterm getName]]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$buffer findITerm [$mterm getName]]
    }
  }
  if {$input eq "" || $output eq ""} {
    error "split: [$master getName] is no buffer"
  }
  $input connect $net
  $output connect $new_net
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $new_net
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $far]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  puts "split: [$net getName], [llength $loads] loads, [expr {$axis == 1 ? "x" : "y"}] spread [expr {max($spread_x, $spread_y) / double([$block getDbUnitsPerMicron])}] um; $count loads to $buffer_name ([$master getName])"
  return $buffer
}
