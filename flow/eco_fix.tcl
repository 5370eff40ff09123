set start [clock seconds]
source flow/settings_$::env(KIND).tcl
source flow/settings_backend.tcl
source flow/libs_backend.tcl
source flow/stage_report.tcl
source scripts/eco_m2_pins.tcl
source scripts/eco_place.tcl
source scripts/extract_apart.tcl
source flow/route_detours.tcl
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_db $out/route.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/route.spef
}
set clock_ports [get_ports -quiet {clk ring_clk}]
if {[llength $clock_ports]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
read_sdc $::env(SDC_FILE)
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
est::set_parasitics_src placement

# endpoint slack by mode and corner, ps, from sessions of one corner each
set hold_slack {}
set setup_slack {}
foreach file [glob $out/fix_slack_*.txt] {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line check slack pin
    set var [dict get {hold hold_slack setup setup_slack} $check]
    if {![dict exists [set $var] $pin] || $slack < [dict get [set $var] $pin]} {
      dict set $var $pin $slack
    }
  }
  close $handle
}
puts "fix: [dict size $hold_slack] endpoints under 30 ps of hold slack, [dict size $setup_slack] under 200 ps of setup slack"

set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set cells_before {}
set locations_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
  dict set locations_before [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# an endpoint by name: a cell pin, or a port of the top such as scan_out[15]
proc endpoint {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "fix: no pin or port $name"
  }
  return $object
}

# worst slack at a pin in one scene, ps
proc pin_slack {pin side scene} {
  set path_end [lindex [sta::find_timing_paths -path_delay $side -to $pin -scenes $scene] 0]
  expr {$path_end eq "" ? 1e3 : [$path_end slack] * 1e12}
}

# setup: cells on the worst path to each missing endpoint go to the fastest
# flavour, which keeps the layout and the wires; worst endpoint first
proc fast_twin {master_name} {
  if {![regexp {^(.*)_(L|R)$} $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_SL]
  expr {$twin eq "NULL" ? "" : $twin}
}
# detoured nets (flow/route_detours.tcl) keep their detailed route. Routed
# again in the congested reorder bank, where every other wire stands, they
# came out shorter or longer by chance: of the 11 detours of route-slice-6,
# fix-slice-7 left u_reorder/_35907_ at 180.1 um of guides for 122.0, and
# fix-slice-9 at 212.6 (-267.6 ps). Setup paths through them get flavour
# swaps like any other, which on the routed database alone brought setup
# from -57.4 ps to +9.7 ps in the flow's view (fix-dry-1, scratch).
set detours [wire_detours $block]
puts "fix: [dict size $detours] detoured nets, kept as routed"

# target against the one-corner slack, ps
set fix_setup_target 10.0
set swapped {}
foreach {pin slack} [lsort -real -stride 2 -index 1 $setup_slack] {
  if {$slack >= $fix_setup_target} {
    break
  }
  set slack_offset [expr {[pin_slack [endpoint $pin] max slow] - $slack}]
  for {set round 0} {$round < 3} {incr round} {
    set path_end [lindex [sta::find_timing_paths -path_delay max -to [endpoint $pin] -scenes slow] 0]
    if {[$path_end slack] * 1e12 - $slack_offset >= $fix_setup_target} {
      break
    }
    # the path's pins run from the endpoint back through the launch
    # register into its clock tree, which stays as built, so the walk ends
    # at the launch register
    set count 0
    foreach path_pin [lrange [[$path_end path] pins] 1 end] {
      set inst [$path_pin instance]
      if {$inst eq "NULL" || [$path_pin is_top_level_port]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {[$db_inst isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [[$db_inst getMaster] getName]]} {
        break
      }
      set twin [fast_twin [[$db_inst getMaster] getName]]
      if {$twin ne ""} {
        $db_inst swapMaster $twin
        dict set swapped [$db_inst getName] 1
        incr count
      }
    }
    if {$count == 0} {
      break
    }
  }
  puts "fix: setup $pin $slack -> [format %.1f [expr {[pin_slack [endpoint $pin] max slow] - $slack_offset}]]"
}
puts "fix: [dict size $swapped] cells swapped to the fast flavour"

# drive: a net over the slew limit gets a driver strong enough to take
# twice its present wire, since its cell and so its wire change. The driver
# takes the smallest size of its ladder whose worst load slew at SS is under
# the target with the present wire, which leaves the net under the limit at
# about twice its capacitance. A wider cell moves into the fill beside the
# hold cells below, and its nets are routed again. A ladder
# holds the sizes of one function and flavour by width: masters whose names
# differ only in the drive (BUFx2, BUFx4f, BUFx6f) with the same pins; the
# sizes that the flow keeps out (xp, x1p) stay out, and registers keep their
# size, since their clock pins load the tree.
set fix_drive_target 150.0
set drive_sizes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+)x([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base size flavour]} {
      set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
      dict lappend drive_sizes ${base}_$flavour [list [$master getWidth] [$master getName] $pins]
    }
  }
}
proc drive_ladder {master} {
  global drive_sizes
  if {[$master isSequential] || [$master isBlock]} {
    return {}
  }
  if {![regexp {^(.+)x([0-9p]+f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base size flavour]
      || ![dict exists $drive_sizes ${base}_$flavour]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set ladder {}
  foreach entry [lsort -integer -index 0 [dict get $drive_sizes ${base}_$flavour]] {
    lassign $entry width name other_pins
    if {$width > [$master getWidth] && $other_pins eq $pins} {
      lappend ladder $name
    }
  }
  return $ladder
}
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "fix: no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set drive_nets {}
set slew_pins 0
foreach line [split $slew_text "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} {
    error "fix: slew report line not read: $line"
  }
  incr slew_pins
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set drive_nets [$net getName] $net
}
if {$slew_pins != [sta::max_slew_violation_count]} {
  error "fix: $slew_pins slew pins read from the report, [sta::max_slew_violation_count] counted"
}
set resized {}
set drive_left {}
set drive_buffers {}
set fix_drive_buffer BUFx6f_ASAP7_75t_SL
dict for {name net} $drive_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    lappend drive_left $name
    puts "fix: drive $name left, no signal driver"
    continue
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  set ladder [drive_ladder [$inst getMaster]]
  set before [net_worst_slew $net]
  if {$before < $fix_drive_target} {
    puts [format "fix: drive %s %s %.1f ps, kept" $name $master_name $before]
    continue
  }
  # a driver with no larger size gets a buffer beside it that takes every
  # load, so that the loads' net is routed again from a strong driver; the
  # slice's OR4x2 on a detoured net of the reorder bank read 434.4 ps with
  # 206.3 um of route for 72.5 um (fix-slice-13)
  if {![llength $ladder]} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {![llength $loads] || [llength [$net getBTerms]]} {
      lappend drive_left $name
      puts [format "fix: drive %s %s %.1f ps left, not on a ladder" $name $master_name $before]
      continue
    }
    set buffer_name fix_drive_[llength $drive_buffers]
    insert_buffer -buffer_cell $fix_drive_buffer -load_pins [get_pins $loads] \
      -location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set first_load [get_pins [lindex $loads 0]]
    set buffer [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets -of_objects $first_load] -filter "direction == output"] 0] instance]]
    if {[dict exists $cells_before [$buffer getName]]} {
      error "fix: no buffer ahead of the loads of $name"
    }
    lappend drive_buffers $buffer
    set after [net_worst_slew [[$buffer findITerm Y] getNet]]
    puts [format "fix: drive %s %s %.1f ps, buffered by %s, %.1f ps" $name $master_name $before [$buffer getName] $after]
    continue
  }
  set width [[$inst getMaster] getWidth]
  set after $before
  foreach size $ladder {
    $inst swapMaster [[ord::get_db] findMaster $size]
    set after [net_worst_slew $net]
    if {$after < $fix_drive_target} {
      break
    }
  }
  dict set resized [$inst getName] [list $inst $width]
  puts [format "fix: drive %s %s to %s, %.1f to %.1f ps" $name $master_name [[$inst getMaster] getName] $before $after]
}
puts "fix: [dict size $drive_nets] nets for drive, [dict size $resized] drivers sized up, [llength $drive_buffers] buffered, [llength $drive_left] left"

# hold: a delay cell right ahead of each endpoint short of the target; the
# cell is chosen by the delay that it adds at the fast corner, against the
# setup slack at the slow corner. The target leaves room for flat timing at
# the top, which read hold inside a block a few ps worse than alone. At the
# top, the stage's own reroute took four of slice 3's broadcast pins from
# the target to -5.6 ps at FF (fix-top-3), so the target there is higher.
set fix_hold_target [dict get {slice 8.0 top 20.0} $::env(KIND)]
set fix_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# one HB4xp67 adds about 40 ps at FF, and five of the top's slice pins were
# still about 20 ps short after it (fix-top-probe-1)
set fix_hold_stages 3
filler_placement $fill_cells
set new_cells {}
foreach buffer $drive_buffers {
  dict set new_cells [$buffer getName] $buffer
}
# the lock-up latches of each slice against the registers' mean on the
# routed wires, at the latch's opening edge (the fall), as sign-off takes its
# port skew. The tree balanced them within -15.7 to +8.2 ps at its estimate
# (cts-top-15), but the routed spine reached the slices' taps 26 to 61 ps
# earlier than estimated, and the latches on them came out 34 to 96 ps early
# at SS (route-top-9). An early branch gets a delay buffer ahead of each of
# its cells in turn, as many as the offset needs, placed and routed with the
# hold cells; then the branch's cells change flavour one at a time until the
# mean of the SS and FF offsets is within the limit or no step helps.
proc faster_or_slower {master_name direction} {
  if {![regexp {^(.*)_(SL|L|R)$} $master_name -> base flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_[lindex $order $index]]
  expr {$twin eq "NULL" ? "" : $twin}
}

# fall arrival at pins, ps by corner, less the fall's time in the period
proc fall_arrival {pin_names} {
  sta::worst_slack_cmd max
  set sums {}
  foreach name $pin_names {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex fall 1] clk] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + 1e12 * $time}]
    }
  }
  dict map {corner sum} $sums {expr {$sum / [llength $pin_names]}}
}
proc latch_offsets {latches register_means} {
  set arrivals [fall_arrival [lmap inst $latches {string cat [$inst getName] /CLK}]]
  dict map {corner arrival} $arrivals {expr {$arrival - 1e12 * [dict get $register_means $corner]}}
}
proc mean_offset {offsets} {
  expr {([dict get $offsets slow] + [dict get $offsets fast]) / 2.0}
}

set latch_trim_limit 8.0
set latch_trim_swapped {}
set latch_trim_added 0
if {[info exists lockup_latch]} {
  lassign [::clock_arrival::measure clk] - - register_means
  set latch_groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lockup_latch} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "fix: lock-up latch [$inst getName] has no clock driver"
      }
      dict lappend latch_groups [[$driver getInst] getName] $inst
    }
  }
  dict for {head latches} $latch_groups {
    # the head and the delay buffers ahead of it that drive nothing else
    set chain [list [$block findInst $head]]
    set inst [lindex $chain 0]
    while {1} {
      set up_net [[$inst findITerm A] getNet]
      set up [$up_net getFirstOutput]
      if {$up eq "NULL" || ![string match clock_delay_* [[$up getInst] getName]] || [llength [$up_net getITerms]] != 2} {
        break
      }
      set inst [$up getInst]
      lappend chain $inst
    }
    # hold at the latch inputs and at the slice pins behind the latches, in
    # this session's view, before the branch changes
    set moved_pins {}
    foreach latch $latches {
      lappend moved_pins [get_pins [$latch getName]/D]
      set nets [list [[$latch findITerm Q] getNet]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          if {[[[$load getInst] getMaster] isBlock]} {
            lappend moved_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          } elseif {[[$load getInst] findITerm Y] ne "NULL"} {
            lappend nets [[[$load getInst] findITerm Y] getNet]
          }
        }
      }
    }
    set hold_before {}
    foreach sta_pin $moved_pins {
      dict set hold_before [get_full_name $sta_pin] [pin_slack $sta_pin min fast]
    }

    set offsets_before [latch_offsets $latches $register_means]
    set offsets $offsets_before

    # delay buffers of the tree's own kind
    set added {}
    if {[mean_offset $offsets] < -$latch_trim_limit} {
      set step 0.0
      dict for {corner delay} [fall_arrival [list $head/Y]] {
        set step [expr {$step + ($delay - [dict get [fall_arrival [list $head/A]] $corner]) / 2.0}]
      }
      set count [expr {min([llength $chain], int(round(-[mean_offset $offsets] / $step)))}]
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        set name latch_trim_$latch_trim_added
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$inst getName]/A] \
          -location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] \
          -buffer_name $name -net_name ${name}_net
        set buffer [[[$inst findITerm A] getNet] getFirstOutput]
        if {$buffer eq "NULL" || [dict exists $cells_before [[$buffer getInst] getName]]} {
          error "fix: no delay buffer ahead of [$inst getName]"
        }
        set buffer [$buffer getInst]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        dict set new_cells [$buffer getName] $buffer
        lappend added $buffer
        incr latch_trim_added
      }
      set offsets [latch_offsets $latches $register_means]
    }

    # flavour steps over the branch
    set swaps {}
    while {1} {
      set offset [mean_offset $offsets]
      if {abs($offset) <= $latch_trim_limit} {
        break
      }
      set direction [expr {$offset > 0 ? "faster" : "slower"}]
      set changed ""
      foreach inst [concat $added $chain] {
        set twin [faster_or_slower [[$inst getMaster] getName] $direction]
        if {$twin ne "" && [$twin getWidth] == [[$inst getMaster] getWidth]} {
          set changed [list $inst [$inst getMaster]]
          $inst swapMaster $twin
          break
        }
      }
      if {$changed eq ""} {
        break
      }
      set next [latch_offsets $latches $register_means]
      if {abs([mean_offset $next]) >= abs($offset)} {
        lassign $changed inst master
        $inst swapMaster $master
        break
      }
      lassign $changed inst
      dict set latch_trim_swapped [$inst getName] 1
      lappend swaps [$inst getName]:[[$inst getMaster] getName]
      set offsets $next
    }
    puts [format "fix: lock-up %s, %d latches, %d cells: %+.1f ps slow, %+.1f ps fast, to %+.1f and %+.1f ps with %d buffers added and %d swaps %s" \
      $head [llength $latches] [llength $chain] [dict get $offsets_before slow] [dict get $offsets_before fast] \
      [dict get $offsets slow] [dict get $offsets fast] [llength $added] [llength $swaps] $swaps]

    # hold there moves with the clock: a listed endpoint's slack moves by
    # the change in this session, and a latch input joins the list with its
    # slack read here
    foreach sta_pin $moved_pins {
      set pin [get_full_name $sta_pin]
      set slack [pin_slack $sta_pin min fast]
      if {[dict exists $hold_slack $pin]} {
        dict set hold_slack $pin [format %.1f [expr {[dict get $hold_slack $pin] + $slack - [dict get $hold_before $pin]}]]
      } elseif {$slack < 30.0} {
        dict set hold_slack $pin [format %.1f $slack]
      }
    }
  }
}

set hold_fixed 0
set hold_left {}
foreach {pin slack} [lsort -real -stride 2 -index 1 $hold_slack] {
  if {$slack >= $fix_hold_target} {
    break
  }
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq ""} {
    lappend hold_left $pin
    puts "fix: hold $pin $slack left, not a cell pin"
    continue
  }
  set setup_room [expr {[dict exists $setup_slack $pin] ? [dict get $setup_slack $pin] : 200.0}]
  set before_fast [pin_slack $sta_pin min fast]
  set before_slow [pin_slack $sta_pin max slow]
  set load_inst [sta::sta_to_db_inst [$sta_pin instance]]
  # a lock-up latch's input borrows at speed in sign-off's func mode, where
  # its slack reads 0 and the path behind the latch keeps the rest; the
  # flow's SDC keeps the scan bit ahead of the opening edge, so the room is
  # read there
  if {[info exists lockup_latch] && [[$load_inst getMaster] getName] eq $lockup_latch} {
    set setup_room $before_slow
  }
  # a block's origin is its corner, so a delay cell ahead of a block pin
  # starts at the pin
  if {[[$load_inst getMaster] isBlock]} {
    lassign [[$load_inst findITerm [lindex [split $pin /] end]] getAvgXY] found x y
    if {!$found} {
      error "fix: $pin has no pin shape"
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  } else {
    set location [lmap value [$load_inst getLocation] {ord::dbu_to_microns $value}]
  }
  # a chain of up to fix_hold_stages cells: each stage goes ahead of the
  # last, and a further stage is tried only where the largest cell still
  # leaves the endpoint short with setup room to spare; the delay added is
  # measured at the endpoint against its slack before the first stage
  set stage_load [[sta::sta_to_db_inst [$sta_pin instance]] findITerm [lindex [split $pin /] end]]
  set stage_pin $sta_pin
  set chain {}
  set done 0
  for {set stage 0} {$stage < $fix_hold_stages} {incr stage} {
    set name fix_hold_[dict size $new_cells]
    insert_buffer -buffer_cell [lindex $fix_hold_cells 0] -load_pins $stage_pin -location $location \
      -buffer_name $name -net_name ${name}_net
    # the tool may number the names, so the cell is found as the load's driver
    set inst ""
    foreach iterm [[$stage_load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [dict exists $cells_before [$inst getName]] || $inst in $chain} {
      error "fix: no delay cell ahead of $pin at stage $stage"
    }
    dict set new_cells [$inst getName] $inst
    foreach cell $fix_hold_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set added_fast [expr {[pin_slack $sta_pin min fast] - $before_fast}]
      set added_slow [expr {$before_slow - [pin_slack $sta_pin max slow]}]
      if {$setup_room - $added_slow < $fix_setup_target} {
        break
      }
      set done [expr {$slack + $added_fast >= $fix_hold_target}]
      set chosen $cell
      if {$done} {
        break
      }
    }
    # no room for even the smallest cell: the cell comes out again, and the
    # stage's load goes back onto its net
    if {![info exists chosen]} {
      set out_net [$stage_load getNet]
      set in_net [[$inst findITerm A] getNet]
      $stage_load disconnect
      $stage_load connect $in_net
      dict unset new_cells [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      set done 0
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $chosen]
    lappend chain $inst
    if {$done || $chosen ne [lindex $fix_hold_cells end]} {
      unset chosen
      break
    }
    unset chosen
    set stage_load [$inst findITerm A]
    set stage_pin [get_pins [$inst getName]/A]
  }
  if {![llength $chain]} {
    lappend hold_left $pin
    puts "fix: hold $pin $slack left, no room for a delay cell ($setup_room ps of setup slack)"
  } elseif {$done} {
    incr hold_fixed
    if {[llength $chain] > 1} {
      puts "fix: hold $pin $slack to the target with [llength $chain] cells in series"
    }
  } else {
    lappend hold_left $pin
    puts "fix: hold $pin $slack short after [lmap inst $chain {[$inst getMaster] getName}]"
  }
}
puts "fix: [dict size $new_cells] delay cells, $hold_fixed endpoints to the target, [llength $hold_left] short"

# the new cells go into the fill without moving anything, keeping their own
# flavour, since the final stage fills again; a sized-up driver first gives
# its old sites to the fill, so that it can grow where it stands
set placed $new_cells
dict for {name entry} $resized {
  lassign $entry inst width
  fill_footprint $block $inst $width FIX_FOOTPRINT_
  dict set placed $name $inst
}
set targets [eco_targets $placed]
lassign [place_in_fill $block $placed $targets FIX_FILLER_ 0] fill_removed fill_added -
set moved 0
dict for {name entry} $resized {
  lassign $entry inst width
  if {[$inst getLocation] ne [dict get $locations_before $name]} {
    incr moved
  }
}
remove_fillers
global_connect
check_placement -verbose

# nets whose pins changed are routed again, with the nets on split M2 pins
# within 10 um of any of their cells
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
dict for {name entry} $resized {
  foreach iterm [[lindex $entry 0] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set boxes {}
dict for {name net} $rerouted {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set rerouted [reroute_nets $block $rerouted $boxes fix]
set violations [drt::detailed_route_num_drvs]

# figures against the route: a sized-up cell counts as resized, not as a
# change of flavour
set added 0
set flavours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[[$inst getMaster] getName] ne [dict get $cells_before $name] && ![dict exists $resized $name]} {
    incr flavours
  }
}
puts "fix: $added cells added, $flavours swapped in flavour, [dict size $resized] sized up, $moved moved"

# the clock tree stays as built: no cell that drives a clock net may change
set clock_changed 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] || [[$inst getMaster] getName] eq [dict get $cells_before [$inst getName]]
      || [dict exists $latch_trim_swapped [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      puts "fix: clock cell [$inst getName] changed from [dict get $cells_before [$inst getName]]"
      incr clock_changed
    }
  }
}
if {$clock_changed} {
  error "fix: $clock_changed cells of the clock tree changed"
}

write_db $out/fix.odb
annotate_extracted_apart $out/fix.odb $out/fix.spef

# slew after the reroute: a pin over the limit on the extracted wires gets
# its driver one flavour faster, which keeps the cell's footprint and every
# wire, so the extraction stands. Two delay cells of a chain read 321.5 and
# 320.1 ps at their inputs at sign-off, each driven by the chain's earlier
# delay cell over its routed wire (fix-top-4, signoff-top-5)
proc faster_flavour {master_name} {
  if {![regexp {^(.*)_(L|R)$} $master_name -> base flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_[dict get {R L L SL} $flavour]]
  expr {$twin eq "NULL" ? "" : $twin}
}
set slew_swapped 0
for {set round 0} {$round < 2 && [sta::max_slew_violation_count] > 0} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $slew_text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      error "fix: slew report line not read: $line"
    }
    # the clock tree stays as built
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [$net getSigType] ne "CLOCK"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  dict for {name inst} $drivers {
    set before [[$inst getMaster] getName]
    set twin [faster_flavour $before]
    if {$twin eq "" || [[$inst getMaster] isSequential] || [$twin getWidth] != [[$inst getMaster] getWidth]} {
      puts "fix: slew at the loads of $name ($before) left, no faster flavour"
      continue
    }
    $inst swapMaster $twin
    incr slew_swapped
    puts "fix: slew at the loads of $name, $before to [$twin getName]"
  }
  if {![dict size $drivers]} {
    break
  }
}
if {$slew_swapped} {
  write_db $out/fix.odb
}
puts "fix: $slew_swapped drivers one flavour faster for slew after the reroute, [sta::max_slew_violation_count] slew pins left"
write_stage_timing fix
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_stage_summary fix $start drc $violations cells_added $added cells_swapped $flavours \
  latch_buffers_added $latch_trim_added latch_cells_swapped [dict size $latch_trim_swapped] \
  cells_resized [dict size $resized] cells_moved $moved drive_left [llength $drive_left] \
  hold_fixed $hold_fixed hold_short [llength $hold_left] nets_rerouted [dict size $rerouted] \
  slew_violations [sta::max_slew_violation_count]
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain, see $out/fix_drc.rpt"
}
