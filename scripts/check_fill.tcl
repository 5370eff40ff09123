# usage: DB=build/<level>/6_final.odb openroad -exit -no_init scripts/check_fill.tcl

if {[catch {
  read_db $::env(DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(DB) holds no block"
  }

  # rows by their lower edge; macros' halos split some into pieces
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
  }
  if {![dict size $rows]} {
    error "$::env(DB) has no rows"
  }

  # width of the cells standing in each row
  set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach piece [dict get $rows [$box yMin]] {
      lassign $piece left right name
      if {[$box xMin] >= $left && [$box xMax] <= $right} {
        dict incr covered $name [expr {[$box xMax] - [$box xMin]}]
        break
      }
    }
  }

  set count 0
  set open 0
  set gap 0
  dict for {y pieces} $rows {
    foreach piece $pieces {
      lassign $piece left right name
      incr count
      set width [expr {$right - $left}]
      set used [expr {[dict exists $covered $name] ? [dict get $covered $name] : 0}]
      if {$used != $width} {
        incr open
        incr gap [expr {$width - $used}]
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "rows %d, not filled %d, open width %.3f um" $count $open [expr {double($gap) / $dbu}]]
} message]} {
  puts "FAIL check_fill: $message"
  exit 1
}

if {$open > 0} {
  puts "FAIL check_fill: $open rows have open sites"
  exit 1
}
puts "PASS check_fill"
