set start [clock seconds]
source flow/settings_$::env(KIND).tcl
source flow/settings_backend.tcl
source flow/libs_backend.tcl
source flow/stage_report.tcl
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_db $out/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$::env(KIND) eq "top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
if {$::env(KIND) eq "top"} {
  set_wire_rc -clock -layers $top_clock_wire_layers
} else {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_dont_use $dont_use
keep_port_feedthroughs
set block [ord::get_db_block]

# banks off the clock while the tree is built; the builder would otherwise
# put them on a macro tree of their own, far from the registers' arrival
set banks {}
if {[info exists ram_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
      set iterm [$inst findITerm clk]
      lappend banks [list $inst [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# arrival of a clock at a pin, seconds by corner, less the edge's time in
# the period: a register's or latch's own active edge, which sign-off takes
# for its port skew (the fall for the negative lock-up latch, which came out
# 48 to 55 ps behind its rise at the top's global route, grt-top-18), and
# the rise at any other pin, or the edge given
proc clock_arrival_at {pin clock {edge ""}} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  if {$edge eq ""} {
    set edge [::clock_arrival::active_edge $vertex]
  }
  if {$edge eq ""} {
    set edge rise
  }
  set times [::clock_arrival::at_vertex $vertex $edge 1]
  if {![dict exists $times $clock]} {
    return {}
  }
  return [dict get $times $clock]
}

if {$::env(KIND) eq "top"} {
  # placed clock buffer of the spine or a delay line, output net returned
  proc clock_buffer {kind name x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [dict get $::clock_cells $kind]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
  }

  # buffered wire along y with a buffer at its end
  proc clock_run {prefix x_from x_to y input} {
    set stage [ord::microns_to_dbu $::clock_spine_stage]
    set steps [expr {max(1, int(ceil(abs($x_to - $x_from) / double($stage))))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x_from + ($x_to - $x_from) * $step / $steps}]
      set net [clock_buffer spine ${prefix}_$step $x $y $net]
    }
    return $net
  }

  # binary tree over leaves {name x} sorted by x, each leaf the same stages
  # and wire from the feed when the leaves are evenly spaced
  proc clock_binary {prefix x_from y input leaves} {
    set xs [lmap leaf $leaves {lindex $leaf 1}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set net [clock_run $prefix $x_from $centre $y $input]
    if {[llength $leaves] == 1} {
      return [list [lindex $leaves 0 0] $net]
    }
    set half [expr {[llength $leaves] / 2}]
    return [concat \
      [clock_binary ${prefix}0 $centre $y $net [lrange $leaves 0 [expr {$half - 1}]]] \
      [clock_binary ${prefix}1 $centre $y $net [lrange $leaves $half end]]]
  }

  # delay buffers in front of a branch's first input pin; buffers are
  # only ever added, since a destroyed net left the parasitics estimate
  # inconsistent after the next legalization (EST-0104)
  proc clock_delay {head count} {
    lassign [$head getAvgXY] found x y
    for {} {$count > 0} {incr count -1} {
      set upstream [$head getNet]
      $head disconnect
      $head connect [clock_buffer delay clock_delay_$::clock_delays $x $y $upstream]
      incr ::clock_delays
    }
  }

  # mean arrival over clock pins, ps by corner; the arrivals are read from
  # the search, which the slack query brings up to date
  proc mean_arrival {pins {edge ""}} {
    sta::worst_slack_cmd max
    set sums {}
    foreach pin $pins {
      dict for {corner time} [clock_arrival_at $pin clk $edge] {
        set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$sum + 1e12 * $time}]
      }
    }
    if {![dict exists $sums slow]} {
      error "no clock arrival at [lindex $pins 0] and the rest of its branch"
    }
    return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
  }

  proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }

  set ::clock_cells [dict create spine $clock_spine_buffer delay $clock_delay_buffer]
  set ::clock_spine_stage $clock_spine_stage
  set ::clock_delays 0

  # sinks of the core clock by kind; every one leaves the port net
  set port [$block findBTerm clk]
  set root_net [$port getNet]
  set slices {}
  set gates {}
  set latches {}
  set registers {}
  foreach iterm [$root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend slices $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } elseif {[$master getName] eq $lockup_latch} {
      lappend latches $iterm
    } else {
      lappend registers $iterm
    }
    $iterm disconnect
  }
  if {[llength $slices] != 8} {
    error "expected eight slice clock pins on clk, found [llength $slices]"
  }

  # heights: the slice spine just above the trunk band, the register tree
  # in the middle of the strip, the root under the port
  set die [$block getDieArea]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set slice_top 0
  foreach iterm $slices {
    set slice_top [expr {max($slice_top, [[[$iterm getInst] getBBox] yMax])}]
  }
  set spine_y [expr {$slice_top + [ord::microns_to_dbu $trunk_offset] + ($trunk_rows + 2) * $row_height}]
  set register_y [expr {($spine_y + [$die yMax]) / 2}]
  set root_y [expr {[$die yMax] - 4 * $row_height}]
  set root [clock_buffer spine clock_root $port_x $root_y $root_net]

  # slices: equal branches to a buffer above every slice clock pin
  set leaves {}
  foreach iterm $slices {
    lappend leaves [list [[$iterm getInst] getName] [lindex [$iterm getAvgXY] 1]]
  }
  set slice_taps [clock_binary clock_spine $port_x $spine_y $root [lsort -integer -index 1 $leaves]]
  foreach iterm $slices {
    $iterm connect [dict get $slice_taps [[$iterm getInst] getName]]
  }

  # the RTL's lock-up latches on the slices' scan inputs, grouped by the
  # slice that each one feeds; each slice's latches get a buffer of their own
  # on the slice's tap, which delay buffers later bring to the top's
  # registers, since a latch on a port path is a port register
  set latch_slice {}
  foreach iterm $latches {
    set slice ""
    set nets [list [[[$iterm getInst] findITerm Q] getNet]]
    while {[llength $nets] && $slice eq ""} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} {
          set slice [[$load getInst] getName]
        } elseif {[$load isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
          lappend nets [[[$load getInst] findITerm Y] getNet]
        }
      }
    }
    if {$slice eq ""} {
      error "lock-up latch [[$iterm getInst] getName] drives no slice"
    }
    dict lappend latch_slice $slice $iterm
  }
  set latch_heads {}
  set latch_pins {}
  foreach iterm $slices {
    set slice [[$iterm getInst] getName]
    if {![dict exists $latch_slice $slice]} {
      error "slice $slice has no lock-up latch on its scan inputs"
    }
    set pins [dict get $latch_slice $slice]
    if {[llength $pins] != $scan_slice_chains} {
      error "slice $slice has [llength $pins] lock-up latches, not $scan_slice_chains"
    }
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set net [clock_buffer delay clock_lockup_$slice $x $y [dict get $slice_taps $slice]]
    foreach pin $pins {
      $pin connect $net
    }
    dict set latch_heads $slice [[$block findInst clock_lockup_$slice] findITerm A]
    dict set latch_pins $slice [lmap pin $pins {pin_name $pin}]
  }
  puts "lock-up latches on slice scan inputs: [llength $latches]"

  # top registers: the ring end in the west, and the centre in columns
  # that each get a tap of a balanced tree
  set west_limit [expr {[ord::microns_to_dbu $ring_width] + ([$die dx] - [ord::microns_to_dbu $centre_width]) / 4}]
  set west {}
  set centre {}
  foreach iterm $registers {
    if {[lindex [$iterm getAvgXY] 1] < $west_limit} {
      lappend west $iterm
    } else {
      lappend centre $iterm
    }
  }
  set xs [lmap iterm $centre {lindex [$iterm getAvgXY] 1}]
  set low [tcl::mathfunc::min {*}$xs]
  set width [expr {([tcl::mathfunc::max {*}$xs] - $low) / double($register_columns)}]
  set leaves {}
  for {set column 0} {$column < $register_columns} {incr column} {
    lappend leaves [list column_$column [expr {int($low + ($column + 0.5) * $width)}]]
  }
  set register_taps [clock_binary clock_register $port_x $register_y $root $leaves]
  set branch_pins {}
  foreach iterm $centre {
    set column [expr {min($register_columns - 1, int(([lindex [$iterm getAvgXY] 1] - $low) / $width))}]
    $iterm connect [dict get $register_taps column_$column]
    dict lappend branch_pins column_$column [pin_name $iterm]
  }
  for {set column 0} {$column < $register_columns} {incr column} {
    if {![dict exists $branch_pins column_$column]} {
      error "register column $column has no registers"
    }
  }

  # the west end on a run of its own from the root
  set west_x [expr {round([tcl::mathop::+ {*}[lmap iterm [concat $west $gates] {lindex [$iterm getAvgXY] 1}]] \
    / double([llength [concat $west $gates]]))}]
  set west_feed [clock_run clock_west $port_x $west_x $register_y $root]
  set west_tap [clock_buffer spine clock_west_tap $west_x $register_y $west_feed]
  foreach iterm $west {
    $iterm connect $west_tap
    dict lappend branch_pins west [pin_name $iterm]
  }

  # clock gates hang on the feed ahead of their region's tap, so that delay
  # in front of the gate balances the gated branch against the free one
  set heads {}
  set groups [dict create centre {} west west]
  dict for {column net} $register_taps {
    dict set heads $column [[[$net getFirstOutput] getInst] findITerm A]
    dict lappend groups centre $column
  }
  dict set heads west [[$block findInst clock_west_tap] findITerm A]
  set tree_nets [lmap net [concat [dict values $register_taps] [list $west_tap]] {$net getName}]
  foreach iterm $gates {
    set gate [$iterm getInst]
    set name [$gate getName]
    set x [lindex [$iterm getAvgXY] 1]
    set group [expr {$x < $west_limit ? "west" : "centre"}]
    if {$group eq "west"} {
      $iterm connect $west_feed
    } else {
      set column [expr {max(0, min($register_columns - 1, int(($x - $low) / $width)))}]
      $iterm connect [[dict get $heads column_$column] getNet]
    }
    set gated [[$gate findITerm GCLK] getNet]
    lappend tree_nets [$gated getName]
    dict set heads $name $iterm
    dict lappend groups $group $name
    dict set branch_pins $name [lmap load [$gated getITerms] {
      if {![$load isInputSignal]} continue
      pin_name $load
    }]
  }
  set line_heads [dict create \
    centre [[$block findInst clock_register_1] findITerm A] \
    west [[$block findInst clock_west_1] findITerm A]]

  # the ring clock keeps an ordinary tree
  lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -apply_ndr none -clk_nets $tree_nets
  set_propagated_clock [all_clocks]

  # balance on arrivals without the derates, which the SDC sets again
  # before repair: the branches of a group to the latest of them, then each
  # group's line to the slices' register mean less the advance, in two
  # rounds each, since a delay buffer's delay is known only once placed
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set step $clock_delay_step
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    dict for {group branches} $groups {
      set means {}
      foreach branch $branches {
        dict set means $branch [dict get [mean_arrival [dict get $branch_pins $branch]] slow]
      }
      set latest [tcl::mathfunc::max {*}[dict values $means]]
      dict for {branch mean} $means {
        clock_delay [dict get $heads $branch] [expr {int(round(($latest - $mean) / $step))}]
      }
    }
  }
  # the slices' registers' mean insertion behind their clock pin at the slow
  # corner, without derates, as the slice views give it
  set handle [open $::env(SLICE_DIR)/views/rdm_slice_insertion_SS.txt]
  lassign [gets $handle] - slice_insertion -
  close $handle
  puts [format "clock tree: slice registers %.1f ps behind the slice clock pin" $slice_insertion]
  set slice_pins [lmap iterm $slices {pin_name $iterm}]
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set target [expr {[dict get [mean_arrival $slice_pins] slow] + $slice_insertion - $register_clock_advance}]
    dict for {group branches} $groups {
      set pins [concat {*}[lmap branch $branches {dict get $branch_pins $branch}]]
      set mean [dict get [mean_arrival $pins] slow]
      set count [expr {max(0, int(round(($target - $mean) / $step)))}]
      puts [format "clock tree, line round %d: %s registers %.1f ps, target %.1f ps, %d delay buffers of %.1f ps" \
        $pass $group $mean $target $count $step]
      clock_delay [dict get $line_heads $group] $count
    }
  }
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      set step [expr {[dict get [mean_arrival [list [$inst getName]/Y]] slow] \
        - [dict get [mean_arrival [list [$inst getName]/A]] slow]}]
      break
    }
  }
  # each slice's lock-up latches to the mean of the top's registers, in two
  # rounds, as for the lines. The slice spine is mostly wire and the register
  # tree mostly cells, so a branch balanced at SS came out 42 ps later than
  # the registers at FF (trial on the slice's global-route views); the count
  # splits the difference between the two corners, from the delay of the
  # buffer that drives the branch's latches
  set top_pins [concat {*}[dict values $branch_pins]]
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set target [mean_arrival $top_pins]
    dict for {slice pins} $latch_pins {
      set mean [mean_arrival $pins]
      set head [dict get $latch_heads $slice]
      set buffer [[[$head getNet] getFirstOutput] getInst]
      set input [mean_arrival [list [$buffer getName]/A] fall]
      set output [mean_arrival [list [$buffer getName]/Y] fall]
      set short 0.0
      set steps 0.0
      foreach corner {slow fast} {
        set short [expr {$short + [dict get $target $corner] - [dict get $mean $corner]}]
        set steps [expr {$steps + [dict get $output $corner] - [dict get $input $corner]}]
      }
      set count [expr {max(0, int(round($short / $steps)))}]
      puts [format "clock tree, lock-up round %d: %s latches %.1f ps slow, %.1f ps fast, target %.1f and %.1f ps, %d delay buffers" \
        $pass $slice [dict get $mean slow] [dict get $mean fast] [dict get $target slow] [dict get $target fast] $count]
      clock_delay $head $count
    }
  }
  estimate_parasitics -placement
  set target [mean_arrival $top_pins]
  dict for {slice pins} $latch_pins {
    set mean [mean_arrival $pins]
    puts [format "clock tree: %s lock-up latches %.1f ps slow, %.1f ps fast from the top's registers" $slice \
      [expr {[dict get $mean slow] - [dict get $target slow]}] [expr {[dict get $mean fast] - [dict get $target fast]}]]
  }
  dict for {group branches} $groups {
    foreach branch $branches {
      puts [format "clock tree: %s %s registers %.1f ps" $group $branch \
        [dict get [mean_arrival [dict get $branch_pins $branch]] slow]]
    }
  }
  set delay_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]]
  puts "clock tree: $delay_count delay buffers, [format %.1f $step] ps each at the slow corner"
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  # no double-spaced rule on the tree's nets, since global routing of the slice
  # dropped it on its own to clear overflow
  repair_clock_inverters
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
  set_propagated_clock [all_clocks]
  source flow/scan_reorder.tcl
}
estimate_parasitics -placement

# the top's status capture registers are clocked later through a chain of
# buffers each, since the status outputs leave the slices late and cross
# half the die; their own fan-out is short
if {[info exists late_registers]} {
  set master [[ord::get_db] findMaster $late_clock_buffer]
  set late {}
  foreach inst [$block getInsts] {
    foreach pattern $late_registers {
      if {[string match $pattern [$inst getName]]} {
        lappend late $inst
        break
      }
    }
  }
  set added 0
  set count 1
  foreach inst $late {
    set clock_pin [$inst findITerm CLK]
    set before [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set upstream [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master late_clock_$added]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block late_clock_net_$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      set upstream $net
      incr added
    }
    $clock_pin disconnect
    $clock_pin connect $upstream

    # the first register sets the chain length for the rest
    if {$added == 1} {
      estimate_parasitics -placement
      set step [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $before}]
      set count [expr {max(1, int(round($late_clock_delay / $step)))}]
      puts [format "late registers: %.1f ps a buffer at the slow corner" $step]
      set extra [expr {$count - 1}]
      for {set index 0} {$index < $extra} {incr index} {
        set buffer [odb::dbInst_create $block $master late_clock_$added]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block late_clock_net_$added]
        $net setSigType CLOCK
        set last [$clock_pin getNet]
        $clock_pin disconnect
        [$buffer findITerm A] connect $last
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        incr added
      }
    }
  }
  estimate_parasitics -placement
  puts [format "late registers: %d, %d buffers each, %d in all" [llength $late] $count $added]
}

lassign [::clock_arrival::measure clk] clock_name register_pins register_mean
set report [open $out/cts_clock.txt w]
dict for {corner time} $register_mean {
  puts $report [format "register mean arrival %s %.1f ps" $corner [expr {1e12 * $time}]]
}

# the banks go back on the ungated tree, each behind a buffer of its own,
# since a leaf buffer slows by tens of ps under a bank's 25 fF clock pin; the
# buffer's input goes to the nearest of the latest tree nets that still let
# the bank lead the registers' mean by bank_clock_lead at the fast corner,
# where the driving registers' clock to output is least
if {[llength $banks]} {
  set target [expr {[dict get $register_mean fast] - 1e-12 * $bank_clock_lead}]
  set taps {}
  set nets [list [$block findNet [lindex $banks 0 1]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set arrival [dict get [clock_arrival_at [$output getName] clk] fast]
      lassign [$output getAvgXY] found x y
      lappend taps [list [$output getNet] $arrival $x $y]
      lappend nets [$output getNet]
    }
  }

  set master [[ord::get_db] findMaster $bank_clock_buffer]
  set delays {}
  foreach bank $banks {
    set inst [lindex $bank 0]
    set index [lsearch $banks $bank]
    set net [odb::dbNet_create $block bank_clock_net_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master bank_clock_$index]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    lappend delays [expr {1e-12 * $bank_buffer_delay}]
  }

  # twice: first with the expected delay of buffer and wire, then with the
  # delay measured behind the first choice
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach bank $banks delay $delays {
      set index [lsearch $banks $bank]
      set buffer [$block findInst bank_clock_$index]
      lassign [[$buffer findITerm A] getAvgXY] found bank_x bank_y
      set latest 0.0
      foreach tap $taps {
        if {[lindex $tap 1] + $delay <= $target} {
          set latest [expr {max($latest, [lindex $tap 1])}]
        }
      }
      set best {}
      set best_distance 1e30
      foreach tap $taps {
        lassign $tap net arrival x y
        if {$arrival + $delay > $target || $arrival < $latest - 10e-12} {
          continue
        }
        set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
      [$buffer findITerm A] connect $best
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set delays {}
    foreach bank $banks {
      set index [lsearch $banks $bank]
      set input [clock_arrival_at bank_clock_$index/A clk]
      set output [clock_arrival_at [[lindex $bank 0] getName]/clk clk]
      lappend delays [expr {[dict get $output fast] - [dict get $input fast]}]
    }
  }

  foreach bank $banks {
    set name [[lindex $bank 0] getName]
    set arrival [clock_arrival_at $name/clk clk]
    foreach corner {slow fast} {
      puts $report [format "bank %s %s arrival %.1f ps lead %.1f ps" $name $corner \
        [expr {1e12 * [dict get $arrival $corner]}] \
        [expr {1e12 * ([dict get $register_mean $corner] - [dict get $arrival $corner])}]]
    }
  }
}

# registers on functional port paths against the mean
set clock_pin_of {}
dict for {clock_pin corners} $register_pins {
  dict set clock_pin_of [sta::get_full_name [$clock_pin instance]] $clock_pin
}
set port_registers {}
foreach pin [concat \
    [get_fanout -flat -endpoints_only -from [delete_from_list [all_inputs] [get_ports -quiet {clk ring_clk scan_*}]]] \
    [get_fanin -flat -startpoints_only -to [delete_from_list [all_outputs] [get_ports -quiet scan_*]]]] {
  set instance [sta::get_full_name [$pin instance]]
  if {[dict exists $clock_pin_of $instance]} {
    dict set port_registers $instance [dict get $clock_pin_of $instance]
  }
}
foreach corner {slow fast} {
  set worst 0.0
  dict for {instance clock_pin} $port_registers {
    set time [dict get $register_pins $clock_pin $corner]
    set worst [expr {max($worst, abs($time - [dict get $register_mean $corner]))}]
  }
  puts $report [format "port registers %d, %s, farthest from the mean %.1f ps" \
    [dict size $port_registers] $corner [expr {1e12 * $worst}]]
}
# hardened blocks: clock pin arrival, to add to the block's own latency
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ([info exists ram_master] && [$master getName] eq $ram_master)} {
    continue
  }
  set arrival [clock_arrival_at [$inst getName]/clk clk]
  foreach corner {slow fast} {
    puts $report [format "block %s %s clock pin arrival %.1f ps" [$inst getName] $corner \
      [expr {1e12 * [dict get $arrival $corner]}]]
  }
}
close $report
puts [exec cat $out/cts_clock.txt]

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# broadcast stems: the cell that drives a trunk's first repeaters is sized
# up before repair, which sees the stem at its placement estimate only
if {$::env(KIND) eq "top"} {
  set sized 0
  foreach inst [$block getInsts] {
    if {![string match trunk_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match trunk_* [[$driver getInst] getName]]} {
      continue
    }
    set stem [$driver getInst]
    if {![regexp {^(INV|BUF)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} [[$stem getMaster] getName] -> kind size flavour]} {
      continue
    }
    set cell [dict get $stem_drivers $kind]
    regexp {x([0-9]+)} $cell -> stem_size
    if {$size < $stem_size} {
      $stem swapMaster [[ord::get_db] findMaster ${cell}_$flavour]
      incr sized
    }
  }
  puts "broadcast stems: $sized drivers sized up"
  estimate_parasitics -placement
}

if {"setup" in $timing_repair} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent {*}$repair_timing_options
}
if {"hold" in $timing_repair} {
  unset_dont_use [get_lib_cells $hold_cells]
  set held {}
  if {$::env(KIND) eq "top"} {
    set held [hold_broadcast_trunk $hold_tap_cell $hold_margin]
    estimate_parasitics -placement
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach net $held {
    unset_dont_touch [sta::find_net $net]
  }
  set_dont_use [get_lib_cells $hold_cells]
}
detailed_placement
check_placement
estimate_parasitics -placement
if {$::env(KIND) eq "top"} {
  repair_slow_slew $trunk_buffer
  detailed_placement
  check_placement
  estimate_parasitics -placement
}

# the top's clock nets above the leaves at double spacing on the upper
# layers, after repair, which can stop on nets that carry a rule (ODB-0445);
# with the leaves too, global route kept 14 overflow in the walkers at the
# centre (grt-top-7). The width stays the layer's own: the technology's
# width tables allow 24 nm and then 120 nm on M4 and M5 (32 nm and then
# 160 nm on M6 and M7), so a double width is no legal width, and the
# detailed route kept about 300 rect-only violations on M5 at those nets
# for 44 passes (route-top-4)
if {$::env(KIND) eq "top"} {
  set tech [ord::get_db_tech]
  set widths {}
  set spacings {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set scale [expr {$layer in $clock_ndr_layers ? 2.0 : 1.0}]
    set tech_layer [$tech findLayer $layer]
    lappend widths $layer [expr {[$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    lappend spacings $layer [expr {$scale * [$tech_layer getSpacing] / [$tech getDbUnitsPerMicron]}]
  }
  create_ndr -name clock_double -width $widths -spacing $spacings
  set rule [$block findNonDefaultRule clock_double]

  # the spine also keeps a free track on each side on M6, where it runs
  # east and west: at standard spacing its routed stages took 8 to 15 fF of
  # coupling to the wires beside them in the west half and about half that
  # in the east, which put slices 2 and 3 45 ps behind the estimate and
  # slices 6 and 7 46 ps ahead of it (route-top-8 against grt-top-18), and
  # the lock-up latches on their taps with them. At four times the spacing
  # (two free tracks) global route kept overflow at the clock root after 50
  # extra iterations and read -301.9 ps (grt-top-19, stopped); at twice it
  # took 6 iterations to none and read -30.7 ps (trial-top-4)
  set spine_spacings {}
  foreach {layer spacing} $spacings {
    if {$layer eq "M6"} {
      set tech_layer [$tech findLayer $layer]
      set spacing [expr {2.0 * [$tech_layer getSpacing] / [$tech getDbUnitsPerMicron]}]
    }
    lappend spine_spacings $layer $spacing
  }
  create_ndr -name clock_spine -width $widths -spacing $spine_spacings
  set spine_rule [$block findNonDefaultRule clock_spine]
  set ruled 0
  set spine_ruled 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # the taps onto the slice clock pins keep the plain rule, since the
    # pin access under a wider rule was not tried
    set driver [$net getFirstOutput]
    set on_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set on_block 1
      }
    }
    if {$driver ne "NULL" && !$on_block && [regexp {^clock_(root|spine)} [[$driver getInst] getName]]} {
      $net setNonDefaultRule $spine_rule
      incr spine_ruled
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      $net setNonDefaultRule $rule
      incr ruled
    }
  }
  puts "clock nets at double spacing: $ruled, spine nets with a free track each side on M6: $spine_ruled"
}

write_stage_timing cts
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1
write_db $out/cts.odb
if {$::env(KIND) eq "slice"} {
  write_verilog $out/cts.v
}
write_stage_summary cts $start
