# usage: LEVEL=rdm_slice|icefield_rdm DB=build/<level>/place.odb openroad -exit -no_init scripts/check_floorplan.tcl

set errors {}
proc fail {message} {
  lappend ::errors $message
  puts "error: $message"
}

# highest metal of a layer list such as "M1-M6", {M2 M7} or M6
proc top_metal {value} {
  set levels [regexp -all -inline {[0-9]+} [regsub -all {[Mm]([0-9]+)} $value { \1 }]]
  if {[llength $levels] == 0} {
    return 0
  }
  return [tcl::mathfunc::max {*}$levels]
}

# true when every box of the port lies on the given die edge
proc on_edge {bterm side} {
  global die tolerance
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    return 0
  }
  foreach box $boxes {
    switch $side {
      north { set gap [expr {[$die yMax] - [$box yMax]}] }
      south { set gap [expr {[$box yMin] - [$die yMin]}] }
      west { set gap [expr {[$box xMin] - [$die xMin]}] }
      east { set gap [expr {[$die xMax] - [$box xMax]}] }
    }
    if {$gap > $tolerance} {
      return 0
    }
  }
  return 1
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ports by pattern, with the edge they must be on
proc check_edges {patterns side} {
  global block
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {![on_edge $bterm $side]} {
          fail "port $name is not on the $side edge"
        }
        break
      }
    }
  }
  puts "ports on the $side edge ($patterns): $count"
  if {$count == 0} {
    fail "no port matches $patterns"
  }
}

proc supply_layer {layer} {
  global block
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr shapes [[$box getTechLayer] getName]
      }
    }
    puts "supply pin [$bterm getName]: $shapes"
    if {![dict exists $shapes $layer]} {
      fail "supply pin [$bterm getName] has no shape on $layer"
    }
  }
}

# the flow's highest routing layer, from any max_*layer or *routing_layer* setting
proc routing_setting {limit} {
  set names [concat [info vars settings::max_*layer] [info vars settings::*routing_layer*]]
  if {[llength $names] == 0} {
    fail "the flow's settings give no highest routing layer (the plan gives M$limit)"
    return
  }
  foreach name $names {
    set top [top_metal [set $name]]
    puts "routing setting [namespace tail $name] = [set $name]"
    if {$top != $limit} {
      fail "[namespace tail $name] tops out at M$top, the plan gives M$limit"
    }
  }
}

# scan loads of a net, looking through buffers, inverters and lock-up
# latches: SI pins of flops, scan inputs of hardened blocks and the chain's
# own scan_out port
proc scan_loads {net end} {
  set found {}
  set queue [list [list $net 0]]
  set seen [list [$net getName]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue head]
    lassign $head current inverted
    foreach bterm [$current getBTerms] {
      if {$bterm eq $end} {
        lappend found [list end NULL $inverted {}]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop [[$inst findITerm QN] getNet] [expr {$inverted + 1}] {}]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list block [[$inst findITerm "scan_out\[$bit\]"] getNet] $inverted [$inst getName]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        # the top's lock-up latch ahead of each slice chain passes the bit on uninverted
        set output [[$inst findITerm Q] getNet]
        if {$output ne "NULL" && [$output getName] ni $seen} {
          lappend seen [$output getName]
          lappend queue [list $output $inverted]
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getName] ni $seen} {
          lappend seen [$output getName]
          lappend queue [list $output [expr {$inverted + [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
  }
  return $found
}

# one chain from scan_in[i] to scan_out[i]: flops, inversions, blocks passed, problem
proc trace_chain {index} {
  global block
  set start [$block findBTerm "scan_in\[$index\]"]
  set end [$block findBTerm "scan_out\[$index\]"]
  if {$start eq "NULL" || $end eq "NULL" || [$start getNet] eq "NULL"} {
    return [list -1 0 {} "no scan_in or scan_out port"]
  }
  set net [$start getNet]
  set flops 0
  set inversions 0
  set blocks {}
  set visited {}
  while {1} {
    set loads [scan_loads $net $end]
    set ends [lsearch -all -inline -index 0 $loads end]
    if {($flops > 0 || [llength $blocks] > 0) && [llength $ends] > 0} {
      return [list $flops [expr {$inversions + [lindex $ends 0 2]}] $blocks {}]
    }
    set loads [lsearch -all -inline -not -index 0 $loads end]
    if {[llength $loads] != 1} {
      return [list -1 $inversions $blocks "net [$net getName] has [llength $loads] scan loads after $flops flops"]
    }
    lassign [lindex $loads 0] kind net inverted inst
    incr inversions $inverted
    if {$kind eq "flop"} {
      incr flops
    } else {
      lappend blocks $inst
    }
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      return [list -1 $inversions $blocks "chain is open or loops after $flops flops"]
    }
    dict set visited [$net getName] 1
  }
}

if {[catch {
  set level $::env(LEVEL)
  set database $::env(DB)
  switch $level {
    rdm_slice { set kind slice }
    icefield_rdm { set kind top }
    default { error "unknown level $level" }
  }
  set settings flow/settings_$kind.tcl
  if {![file readable $settings]} {
    error "cannot read $settings"
  }
  namespace eval settings [list source $settings]

  # the back-end settings pick their layers by level
  set backend flow/settings_backend.tcl
  if {[file readable $backend]} {
    set ::env(KIND) $kind
    if {![info exists ::env(PLATFORM_DIR)]} {
      set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
    }
    namespace eval settings [list source $backend]
  }
  read_db $database

  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$database holds no block"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tolerance [expr {round(0.1 * $dbu)}]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  puts [format "level %s, die %.3f x %.3f um" $level $width $height]

  if {$kind eq "slice"} {
    # banks flush west and east, two a side, halos free of cells
    set halo [expr {round(2.0 * $dbu)}]
    set banks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend banks $inst
      }
    }
    puts "banks [llength $banks]"
    if {[llength $banks] != 4} {
      fail "expected four fakeram7_64x256, found [llength $banks]"
    }
    set west {}
    set east {}
    set read_pins {}
    foreach bank $banks {
      set box [$bank getBBox]
      set name [$bank getName]
      puts [format "  %s %s at %.3f %.3f" $name [$bank getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      if {![$bank isPlaced]} {
        fail "$name is not placed"
      }
      if {[$box xMin] == [$die xMin]} {
        lappend west $bank
        set inward 1
      } elseif {[$box xMax] == [$die xMax]} {
        lappend east $bank
        set inward -1
      } else {
        fail "$name is flush with neither the west nor the east edge"
        continue
      }

      # pin edge toward the channel, read data of the lower pair toward the south band
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set read_y {}
      set away 0
      foreach iterm [$bank getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
          continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        if {($x - $centre_x) * $inward <= 0} {
          incr away
        }
        if {[string match rd_out* [[$iterm getMTerm] getName]]} {
          lappend read_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        }
      }
      if {$away > 0} {
        fail "$name has $away signal pins that do not face the central channel"
      }
      dict set read_pins $name [list $centre_y $read_y]
    }
    foreach side {west east} {
      set pair [set $side]
      if {[llength $pair] != 2} {
        fail "[llength $pair] banks on the $side edge, expected two"
        continue
      }
      set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair]
      lassign $pair lower upper
      if {[[$lower getBBox] yMax] > [[$upper getBBox] yMin]} {
        fail "banks on the $side edge overlap"
      }
      lassign [dict get $read_pins [$lower getName]] centre_y read_y
      if {[llength $read_y] == 0} {
        fail "[$lower getName] has no rd_out pins"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$read_y] / [llength $read_y]}]
      if {$mean >= $centre_y} {
        fail "[$lower getName] read data pins face north, the plan has them face the south band"
      }
    }

    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach bank $banks {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
          if {[incr intruders] <= 5} {
            fail "[$inst getName] lies within 2 um of [$bank getName]"
          }
          break
        }
      }
    }
    puts "cells inside bank halos: $intruders"
    if {$intruders > 5} {
      fail "$intruders cells in all lie inside bank halos"
    }

    check_edges {bc_* sts_* clk rst_n scan_*} north
    check_edges {dec_*} south
    supply_layer M6
    routing_setting 6
    set expected_chains 4
    set top_chains 4
  } else {
    # slices in a row on the south edge, slice 0 west
    set slices {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "rdm_slice"} {
        lappend slices $inst
      }
    }
    set slices [lsort -command {apply {{a b} {expr {[string map {u_slice {}} [$a getName]] - [string map {u_slice {}} [$b getName]]}}}} $slices]
    puts "slices [llength $slices]"
    if {[llength $slices] != 8} {
      fail "expected eight rdm_slice, found [llength $slices]"
    }
    set aspect [expr {$width / $height}]
    puts [format "aspect %.3f" $aspect]
    if {abs($aspect - 6.0) > 0.12} {
      fail [format "aspect %.3f is not 6:1 within 2%%" $aspect]
    }
    set port_band [expr {round(2.16 * $dbu)}]
    set previous NULL
    set widest 0.0
    foreach inst $slices index {0 1 2 3 4 5 6 7} {
      set box [$inst getBBox]
      if {[$inst getName] ne "u_slice$index"} {
        fail "slice $index is [$inst getName], expected u_slice$index"
      }
      if {[$box yMin] - [$die yMin] != $port_band} {
        fail [format "%s stands %.3f um above the south edge, the port band is %.3f um" [$inst getName] \
          [expr {double([$box yMin] - [$die yMin]) / $dbu}] [expr {double($port_band) / $dbu}]]
      }
      if {$previous ne "NULL"} {
        set gap [expr {double([$box xMin] - [$previous xMax]) / $dbu}]
        set widest [expr {max($widest, $gap)}]
        if {$gap <= 0 || $gap > 12.0} {
          fail [format "channel west of %s is %.3f um wide, limit 12 um" [$inst getName] $gap]
        }
        set channel_$index [list [$previous xMax] [$box xMin] [expr {min([$previous yMin], [$box yMin])}] \
          [expr {max([$previous yMax], [$box yMax])}]]
      }
      set previous $box
      set range_$index [list [$box xMin] [$box xMax]]
    }
    puts [format "widest channel %.3f um" $widest]

    # channels hold no cells
    set in_channel 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach index {1 2 3 4 5 6 7} {
        if {![info exists channel_$index]} {
          continue
        }
        lassign [set channel_$index] left right bottom top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] < $top && [$box yMax] > $bottom} {
          if {[incr in_channel] <= 5} {
            fail "[$inst getName] sits in the channel west of u_slice$index"
          }
          break
        }
      }
    }
    puts "cells in channels: $in_channel"

    # the band under the slices holds taps, buffers and delay cells only
    set in_band 0
    set band_cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [[$inst getBBox] yMin] >= [$die yMin] + $port_band} {
        continue
      }
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
      }
      incr band_cells
      if {![regexp {^(BUF|HB)} [$master getName]] && [incr in_band] <= 5} {
        fail "[$inst getName] ([$master getName]) sits in the port band"
      }
    }
    puts "cells in the port band: $band_cells, other than buffers: $in_band"

    # ports: stream and clock at the north centre, ring west, decoder south under its slice
    check_edges {llr_* desc_* clk} north
    check_edges {ring_*} west
    check_edges {dec_*} south
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set third [expr {[$die dx] / 6.0}]
    set span {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp {^(llr_|desc_)} $name] || $name eq "clk"} {
        if {[llength [$bterm getBPins]] == 0} {
          continue
        }
        set x [pin_x $bterm]
        lappend span $x
        if {abs($x - $centre) > $third} {
          fail [format "port %s at x %.1f um is outside the middle third" $name [expr {double($x) / $dbu}]]
        }
      }
    }
    if {[llength $span] > 0} {
      puts [format "stream and clock ports from %.1f to %.1f um, centre %.1f um" \
        [expr {[tcl::mathfunc::min {*}$span] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$span] / double($dbu)}] \
        [expr {$centre / $dbu}]]
    }
    set misplaced 0
    set decoder 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp {^(dec_req_valid|dec_req_half|dec_rd_valid|dec_req_col|dec_req_word|dec_rd_data)\[(\d+)\]$} $name -> bus bit]} {
        continue
      }
      switch $bus {
        dec_req_col - dec_req_word { set owner [expr {$bit / 4}] }
        dec_rd_data { set owner [expr {$bit / 256}] }
        default { set owner $bit }
      }
      incr decoder
      if {![info exists range_$owner] || [llength [$bterm getBPins]] == 0} {
        incr misplaced
        continue
      }
      lassign [set range_$owner] left right
      set x [pin_x $bterm]
      if {$x < $left || $x > $right} {
        if {[incr misplaced] <= 5} {
          fail "port $name is outside u_slice$owner"
        }
      }
    }
    puts "decoder ports $decoder, outside their slice $misplaced"
    if {$decoder != 8 * (1 + 1 + 4 + 4 + 1 + 256) || $misplaced > 0} {
      fail "$misplaced of $decoder decoder ports are not under their slice"
    }
    supply_layer M9
    routing_setting 7
    set expected_chains 37
    set top_chains 5
  }

  # scan chains
  set own 0
  set complete 0
  set index 0
  while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    lassign [trace_chain $index] flops inversions blocks problem
    if {$flops < 0} {
      fail "scan chain $index: $problem"
    } else {
      incr complete
      if {[llength $blocks] == 0} {
        incr own
        puts "chain $index: $flops flops, $inversions inversions"
      } else {
        puts "chain $index: through [join $blocks {, }], $flops flops of this level"
      }
    }
    incr index
  }
  puts "scan chains $complete of $index complete, $own on this level's own flops"
  if {$index != $expected_chains || $complete != $expected_chains} {
    fail "$complete complete scan chains of $index ports, expected $expected_chains"
  }
  if {$own != $top_chains} {
    fail "$own chains on this level's own flops, expected $top_chains"
  }
} message]} {
  puts "FAIL check_floorplan: $message"
  exit 1
}

if {[llength $errors] > 0} {
  puts "FAIL check_floorplan: [llength $errors] errors, first: [lindex $errors 0]"
  exit 1
}
puts "PASS check_floorplan"
