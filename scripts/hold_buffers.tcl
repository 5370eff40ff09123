# usage: DB=build/<level>/<stage>.odb openroad -exit -no_init scripts/hold_buffers.tcl

if {[catch {
  read_db $::env(DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(DB) holds no block"
  }

  # repair_timing -hold names its buffers hold<n>
  set buffers {}
  set masters {}
  set instances 0
  foreach inst [$block getInsts] {
    incr instances
    if {[regexp {(^|/)hold_?[0-9]+$} [$inst getName]]} {
      dict set buffers [$inst getName] 1
      dict incr masters [[$inst getMaster] getName]
    }
  }
  if {$instances == 0} {
    error "$::env(DB) holds no instances"
  }
  puts "hold_buffers [dict size $buffers]"
  dict for {master count} $masters {
    puts "  $master $count"
  }

  # the bank hold is paid by the early bank clock, so no bank input may sit
  # behind a hold buffer
  set bank_pins 0
  set behind 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      incr bank_pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [dict exists $buffers [[$driver getInst] getName]]} {
          incr behind
          break
        }
      }
    }
  }
  puts "bank input pins $bank_pins, behind a hold buffer $behind"
} message]} {
  puts "FAIL hold_buffers: $message"
  exit 1
}

if {$behind > 0} {
  puts "FAIL hold_buffers: $behind bank input pins are driven by hold buffers"
  exit 1
}
puts "PASS hold_buffers"
