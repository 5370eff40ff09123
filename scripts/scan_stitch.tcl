# scan chains by location, sourced after global placement with the level's
# settings; SDFH has QN only, so every chain inverts at each flop

set block [ord::get_db_block]
set band 10.0

# clock domain of every scan flop, traced through clock gates and buffers
set domain {}
foreach {clock ports} $scan_chains {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock"
  }
  set queue [list [$port getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "CLK"} {
        dict set domain [$inst getName] $clock
      } elseif {([string match ICG* $cell] && $pin eq "CLK") || [regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "scan flop $name is on none of the clocks [dict keys $scan_chains]"
  }
  dict lappend flops_by_clock [dict get $domain $name] $inst
}

# nets of scan ports, created where the RTL left them open
proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $port connect $net
  }
  return $net
}

# outputs lose the RTL's tie and take the chain's last net
set old_nets {}
proc scan_drive_port {block name net} {
  global old_nets
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  if {[$port getNet] ne "NULL"} {
    lappend old_nets [$port getNet]
    $port disconnect
  }
  $port connect $net
}

proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_connect_input {iterm net} {
  global old_nets
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

foreach {clock ports} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on $clock"
  }
  set flops [dict get $flops_by_clock $clock]

  # serpentine over 10 um bands along the longer side
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set band_dbu [ord::microns_to_dbu $band]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    if {$along_x} {
      set column [expr {$x / $band_dbu}]
      set inner [expr {$column % 2 ? -$y : $y}]
    } else {
      set column [expr {$y / $band_dbu}]
      set inner [expr {$column % 2 ? -$x : $x}]
    }
    lappend keyed [list $column $inner $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # a synchronizer's first stage (named stage1) must not end a chain or feed
  # another flop's SI, so its own second stage follows it: the flop whose D
  # its QN reaches through at most two gates (an inverter, the reset)
  set second {}
  set twin_of {}
  foreach item $ordered {
    set inst [lindex $item 2]
    if {[string first stage1 [$inst getName]] < 0} {
      continue
    }
    set nets [list [[$inst findITerm QN] getNet]]
    set frontier $nets
    for {set depth 0} {$depth < 2} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set gate [$iterm getInst]
          set cell [[$gate getMaster] getName]
          if {[$iterm getIoType] ne "INPUT" || [regexp {^(SDFH|DFF|ICG)} $cell] || [[$gate getMaster] isBlock]} {
            continue
          }
          foreach output [$gate getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
      lappend nets {*}$next
    }
    set twins {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend twins [$iterm getInst]
        }
      }
    }
    if {[llength $twins] != 1} {
      error "first stage [$inst getName] drives [llength $twins] flops"
    }
    dict set second [[lindex $twins 0] getName] [$inst getName]
    dict set twin_of [$inst getName] [lindex $twins 0]
  }
  set order {}
  foreach item $ordered {
    set inst [lindex $item 2]
    set name [$inst getName]
    if {[dict exists $second $name]} {
      continue
    }
    lappend order $inst
    if {[dict exists $twin_of $name]} {
      lappend order [dict get $twin_of $name]
    }
  }

  # equal chains, never cut between a first and a second stage
  set count [llength $ports]
  set total [llength $order]
  set start 0
  set index 0
  foreach port $ports {
    incr index
    set end [expr {$index * $total / $count - 1}]
    if {$end < $total - 1 && [dict exists $twin_of [[lindex $order $end] getName]]} {
      incr end
    }
    set chain [lrange $order $start $end]
    set start [expr {$end + 1}]

    set net [scan_port_net $block "scan_in\[$port\]"]
    foreach inst $chain {
      scan_connect_input [$inst findITerm SI] $net
      set net [scan_output_net $block [$inst findITerm QN]]
    }
    scan_drive_port $block "scan_out\[$port\]" $net
    puts "scan chain $port on $clock: [llength $chain] flops"
  }
}

# chains through hardened blocks: four per block, in name order
if {[info exists scan_slice_chains]} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slices [$inst getName]
    }
  }
  set slices [lsort -dictionary $slices]
  set number 0
  foreach name $slices {
    set inst [$block findInst $name]
    for {set chain 0} {$chain < $scan_slice_chains} {incr chain} {
      set port [expr {$number * $scan_slice_chains + $chain}]
      # the RTL's lock-up latch stays between the port and the block
      set input [$inst findITerm "scan_in\[$chain\]"]
      set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $lockup_latch} {
        error "$name/scan_in\[$chain\] is not driven by a lock-up latch"
      }
      set output [$inst findITerm "scan_out\[$chain\]"]
      if {[$output getNet] ne "NULL"} {
        lappend old_nets [$output getNet]
        $output disconnect
      }
      set net [odb::dbNet_create $block "${name}_scan_out_$chain"]
      $output connect $net
      scan_drive_port $block "scan_out\[$port\]" $net
    }
    puts "scan chains through $name from port [expr {$number * $scan_slice_chains}]"
    incr number
  }
}

# remove ties and nets that the chains left without loads
foreach net [lsort -unique $old_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
