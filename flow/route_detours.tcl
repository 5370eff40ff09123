# Detoured nets, for the global-route and closure stages: a net whose global
# route is over twice its pins' half perimeter and 30 um more, measured along
# its guides (the boxes that the detailed route follows). An incremental
# global route cannot move the nets already routed, so where the cells it
# reaches are full it sends the new nets round them; on the slice it put a
# few nets of the reorder bank on detours of 150 um and more. The wire's own
# length is a 64-bit figure that the Tcl interface returns as a pointer, so
# the guides stand in. Returns a dict of net name to net.
proc wire_detours {block {tag fix}} {
  set dbu [$block getDbUnitsPerMicron]
  set detours {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + abs([$box dx] - [$box dy])}]
    }
    if {$length > 2 * $span + 30 * $dbu} {
      dict set detours [$net getName] $net
      puts [format "%s: detour %s, %.1f um of route for %.1f um" $tag [$net getName] \
        [expr {$length / double($dbu)}] [expr {$span / double($dbu)}]]
    }
  }
  return $detours
}

# the detoured nets with a pin on a setup miss
proc late_detours {detours} {
  set late {}
  dict for {name net} $detours {
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 0.0} {
        lappend late $name
        break
      }
    }
  }
  return $late
}
