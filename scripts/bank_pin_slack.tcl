# usage: DB=build/rdm_slice/6_final.odb SPEF=build/rdm_slice/6_final.spef CORNER=SS|TT|FF [SDC=...]
#   openroad -exit -no_init scripts/bank_pin_slack.tcl
# worst setup and hold slack at the SRAM input pins, one corner a session, and
# the setup and hold times that the checks there use

if {[catch {
  set corner $::env(CORNER)
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rdm_slice_func.sdc"}]

  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners $corner
  set libs $::env([dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner])
  foreach lib $libs {
    read_liberty $lib
  }
  read_liberty $::env(RAM_LIB)
  read_db $::env(DB)
  read_spef $::env(SPEF)
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $sdc

  set pins {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] eq "fakeram7_64x256"} {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin name] ne "clk"} {
          lappend pins $pin
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no SRAM input pin found"
  }
  puts "bank_pin_slack: $corner, [llength $pins] SRAM input pins, $sdc"

  # the check times at the worst pin of each side, ps
  set verdict PASS
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach path [sta::find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set worst $path
    }
    if {$worst eq ""} {
      error "no $check path to an SRAM input pin"
    }
    set slack [expr {[$worst slack] * 1e12}]
    set pin [get_full_name [$worst pin]]
    set library_time [expr {[$worst margin] * 1e12}]
    puts [format "bank_pin_slack: %s worst %.1f ps at %s, library %s time %.1f ps" $check $slack $pin $check $library_time]
    if {$library_time < 54.95} {
      puts [format "bank_pin_slack: the SRAM's %s time is %.1f ps, under the derated 55 ps" $check $library_time]
      set verdict FAIL
    }
    if {$slack < 0} {
      set verdict FAIL
    }
  }
  puts "bank_pin_slack: $verdict"
  if {$verdict ne "PASS"} {
    exit 1
  }
} message]} {
  puts "bank_pin_slack: FAIL, $message"
  exit 1
}
