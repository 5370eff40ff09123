# cells the repair and the tree may use, as in placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5

# the top's own tree: a spine of placed buffers from the clock pin to a
# buffer above every slice clock pin, and a balanced tree to the taps of the
# register columns; the tree builder adds the leaves below each tap only
set clock_spine_buffer BUFx16f_ASAP7_75t_L
set clock_spine_stage 95.0
set register_columns 8
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 28.0
# the RTL's lock-up latch on each slice scan input, which the top's tree
# clocks with its registers
set lockup_latch DLLx1_ASAP7_75t_R

# the spine runs east and west on M6 and drops to the pins on M5 and M7, so
# the estimate takes both directions. The top's clock nets above the leaves
# get twice the spacing, at the layer's own width, on the vertical layers
# only (flow/cts.tcl says why the width stays): on M6 the
# spine and the register tree run over the centre in parallel, and the wide
# rule there pushed the trunk and walker nets down to M2, where global route
# kept 5 overflow among the walkers (grt-top-8)
set top_clock_wire_layers {M5 M6}
set clock_ndr_layers {M5 M7}

# the status capture registers' late clock, ps, in place of the placement
# settings' 100 ps, which every stage of the top from synthesis stamps: at
# 100 ps the capture from slice 7 missed by 87.5 ps after cts-top-7 while
# the registers' own fan-out kept 67 ps, so the delay sits near the middle.
# The dispatch's credit registers take the same clock, since the credit
# return from slice 0 missed by 14 ps on the register tree (trunk-top-1).
if {$::env(KIND) eq "top"} {
  set late_clock_delay 150.0
  lappend late_registers u_dispatch/credit_q*
}

# drivers of the broadcast stems, from the register to the trunk's first
# repeaters, by kind
set stem_drivers {INV INVx6 BUF BUFx6f}

# the banks are clocked ahead of their drivers to pay the SRAM hold, ps
set bank_clock_lead 45.0
set bank_clock_buffer BUFx8_ASAP7_75t_L
set bank_buffer_delay 20.0

# timing repair, ps; the hold margin covers the multi-corner estimate against
# sign-off's one corner a session and the block's flat timing at the top.
# The slice's setup margin is what routing took from the global-route
# estimate (grt-slice-4 met, route-slice-3 at -61.1 ps), so that the repair
# on the routed database is left with hold and slew.
set setup_margin [dict get {slice 60.0 top 0.0} $::env(KIND)]
set hold_margin 10.0
set repair_tns_percent 100

# electrical repair of the slice aims this share below the slew limit,
# percent, from placement on: after routing, the write network's nets in
# the reorder bank read 1.1 to 1.4 times their estimated slew (route-slice-3,
# worst 401.5 ps on 309.6 estimated), most of them x1 drivers of 6 to 10 loads.
# At the top, the lane-tag nets into the 16 lane walkers read up to 392.1 ps
# after routing and repair, on one driver each (fix-top-3), so that repair
# aims below the limit there too
set slew_margin [dict get {slice 25 top 20} $::env(KIND)]
# a second repair round at global route runs only past this setup slack, s
set grt_setup_tolerance 20e-12

# hold repair may use the delay cells, which the *xp* pattern above bars;
# with buffers alone its first pass over 7,459 endpoints had not ended after
# 16 minutes, with them it placed about 2,800 cells in under 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# the smallest delay cell, which gives a slice pin on the broadcast trunk a
# tap of its own before hold repair
set hold_tap_cell HB1xp67_ASAP7_75t_R

# setup repair at the top keeps every buffer, because removing them merged
# the trunk's stages into spans of 300 um
set repair_timing_options [dict get {slice {} top {-skip_buffer_removal}} $::env(KIND)]

# TIMING_REPAIR names the repairs to run, setup and hold by default; while
# the RTL still misses by hundreds of ps, setup repair's first pass had not
# ended after three minutes, and hold repair's first pass took over two
set timing_repair [expr {[info exists ::env(TIMING_REPAIR)] ? $::env(TIMING_REPAIR) : {setup hold}}]

# routing
set min_signal_layer M2
# the top's broadcast trunk fills M4 in the strip, and global route detoured
# the top's clock nets there by up to 180 ps a leaf, so they start at M5
set min_clock_layer [dict get {slice M4 top M5} $::env(KIND)]
# global route assigns the layers of the most critical nets by their
# resistance and routes them first. Without it 39% of the top's broadcast
# trunk went on M2, where a 91 um stage took 96 to 111 ps at SS against
# 82 ps on M4 (trunk-top-1). On the slice's global route, a full reroute
# this way read -10.6 ps with one detoured net on a setup miss, against
# -241.5 ps and 112 detoured nets without it (grt-probe-1, grt-probe-2).
# The router has no layer range for single signal nets.
set grt_timing_options {-resistance_aware -critical_nets_percentage 30}
# capacity held back by layer; the first detailed route of the slice left most
# of its end-of-line and spacing violations on M2 to M4 while M6 carried 16%,
# so the lower layers give up more; with 0.45 and 0.35 on M2 and M3 the
# slice needed 9 extra iterations to clear overflow, and the reroute after
# repair did not clear it; the top's logic sits at a tenth of its rows, and
# its global route stopped with 44 overflow near the centre pins at the
# slice's values, so it holds back less
set layer_adjustment [dict get {
  slice {M2 0.40 M3 0.30 M4 0.25 M5 0.2 M6 0.15}
  top {M2 0.30 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
} $::env(KIND)]
proc adjust_routing_layers {adjustments top} {
  set layers {M2 M3 M4 M5 M6 M7}
  foreach {layer adjustment} $adjustments {
    if {[lsearch $layers $layer] <= [lsearch $layers $top]} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}
# the slice's first timing-driven global route ended with 3 overflow after
# 20 iterations (grt-slice-8)
set congestion_iterations 50
# ROUTE_END_ITER caps the detailed router's passes for a first, dirty layout
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]

# fill, one of each flavour, since the filler must match its neighbours'
# implant
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# extraction
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# top layer for signals and clocks; the top's supply goes on to M9
set max_signal_layer [dict get {slice M6 top M7} $::env(KIND)]

# nets that join a hardened block's pin straight to a port, such as the
# decoder pins on the south edge, stay untouched by repair: a buffer on one
# lands in the strip, and its wires then cross the slice, where the top has
# only M7
proc keep_port_feedthroughs {} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getBTerms]] == 0 || [llength [$net getITerms]] == 0} {
      continue
    }
    set direct 1
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set direct 0
        break
      }
    }
    if {$direct} {
      set_dont_touch [sta::find_net [$net getName]]
      incr kept
    }
  }
  puts "port feed-throughs kept from repair: $kept"
}

# repair_design passes over some nets that are over the slew limit at the
# slow corner only (the lane walkers' setup_fe_col nets, 485 ps on a BUFx2
# after the top's clock tree), so their drivers are sized up a step a round,
# and a driver that is no buffer gets one; the edits go through the database,
# since a second resizer command on nets that the first left unestimated
# stops with EST-0104
proc repair_slow_slew {buffer} {
  set db [ord::get_db]
  set ladder {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text "\n"] {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin eq "" || [get_property $pin is_clock]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
    if {[dict size $nets] == 0} {
      break
    }
    set sized 0
    set buffered 0
    dict for {name net} $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} {
        set next [lindex $ladder [expr {[lsearch $ladder $size] + 1}]]
        if {$next ne ""} {
          $inst swapMaster [$db findMaster ${next}_$flavour]
          incr sized
        }
        continue
      }
      set master [$db findMaster $buffer]
      set repeater [odb::dbInst_create [ord::get_db_block] $master slew_buffer_$added]
      lassign [$driver getAvgXY] found x y
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set output [odb::dbNet_create [ord::get_db_block] slew_buffer_${added}_net]
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          $iterm disconnect
          $iterm connect $output
        }
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      incr added
      incr buffered
    }
    puts "slow-corner slew, round $round: [dict size $nets] nets, $sized drivers sized up, $buffered buffered"
  }
  estimate_parasitics -placement
}

# nets over the slew limit with many loads get a buffer for each group of
# loads, taken in order along x, placed at the group's centre. repair_design
# reported the lane-tag nets clean at placement while the timer read up to
# 456 ps at SS on their 33 loads (place-top-13), and sizing the driver alone
# left 392 ps after routing (fix-top-3), since the wire to the far loads sets
# the slew
proc split_slow_nets {buffer group} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer]
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq "" || [get_property $pin is_clock]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  set added 0
  set split 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
    if {$driver eq "NULL" || [llength $loads] <= $group || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set count [expr {int(ceil([llength $loads] / double($group)))}]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set members [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / double([llength $members]))}]
      set repeater [odb::dbInst_create $block $master split_buffer_$added]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set output [odb::dbNet_create $block split_buffer_${added}_net]
      foreach load $members {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      incr added
    }
    incr split
  }
  puts "slow-corner slew: [dict size $nets] nets over the limit, $split split, $added buffers"
  estimate_parasitics -placement
}

# hold repair works along the path from its start and guards setup only by
# the design's worst slack, so on a broadcast it put the delay on the stem
# from the register to the first repeaters, which all slices share (125 ps
# to the far ends in cts-top-6). The stems and the trunk's shared stages are
# held from it here. With a cell given, every other load on a held net that
# misses hold (a slice pin beside a further repeater, a scan input on a
# register's output) first gets a tap of its own behind that cell, which the
# repair can then delay further. Returns the held nets.
proc hold_broadcast_trunk {tap_cell margin} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {![string match trunk_* [$inst getName]]} {
      continue
    }

    # stem: back from a first repeater through one-input cells
    set next $inst
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match trunk_* [[$driver getInst] getName]]} {
        break
      }
      dict lappend held [$net getName] [$next getName]
      set next [$driver getInst]
      set inputs [lmap iterm [$next getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
      }]
      if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock] || [llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }

    # shared stage: a repeater that drives a further one
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match trunk_* [[$iterm getInst] getName]]} {
        dict lappend held [$net getName] {}
        break
      }
    }
  }

  set taps 0
  set index 0
  if {$tap_cell ne ""} {
    set master [[ord::get_db] findMaster $tap_cell]
    sta::worst_slack_cmd min
    dict for {name path} $held {
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [string match {trunk_*} [$load getName]] || [string match {hold_tap_*} [$load getName]]
            || [$load getName] in $path} {
          continue
        }
        set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || [get_property $pin slack_min] >= $margin} {
          continue
        }
        while {[$block findInst hold_tap_$index] ne "NULL"} {
          incr index
        }
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set tap [odb::dbInst_create $block $master hold_tap_$index]
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        set output [odb::dbNet_create $block hold_tap_${index}_net]
        $iterm disconnect
        $iterm connect $output
        [$tap findITerm A] connect $net
        [$tap findITerm Y] connect $output
        incr taps
      }
    }
  }
  foreach name [dict keys $held] {
    set_dont_touch [sta::find_net $name]
  }
  puts "broadcast trunk: [dict size $held] nets held from hold repair, $taps loads on taps of their own"
  return [dict keys $held]
}
