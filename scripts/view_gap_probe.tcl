# usage: DB=build/rdm_slice/6_final.odb SPEF=build/rdm_slice/6_final.spef PORT=bc_llr[22]
#        REGISTER=bc_llr_q[22]$_DFF_P_ [CORNER=SS|FF] [CLOCK_DRIVER=BUFx16f_ASAP7_75t_L]
#        openroad -exit -no_init scripts/view_gap_probe.tcl
# A probe, outside the build and CI: the hold path from a slice input to its
# register at FF or SS, in the session that writes the slice views (the flow SDC,
# ideal clock at the pin), then with CLOCK_DRIVER driving the clock pin, so
# that the clock's input slew at the slice pin shows in the clock path.
source flow/settings_slice.tcl
# CORNER=SS reads the slow libraries, otherwise the fast ones
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
foreach lib [expr {$corner eq "SS" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
  read_liberty $lib
}
read_liberty $::env(RAM_LIB)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/rdm_slice_flow.sdc
read_spef $::env(SPEF)

set port [get_ports $::env(PORT)]
set pin [get_pins $::env(REGISTER)/D]
puts "probe: as the views are written"
report_checks -path_delay min -from $port -to $pin -format full_clock -fields {slew} -digits 1
report_checks -path_delay max -from $port -to $pin -format full_clock -fields {slew} -digits 1
if {[info exists ::env(CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell $::env(CLOCK_DRIVER) -pin Y [get_ports clk]
  puts "probe: clk driven by $::env(CLOCK_DRIVER)"
  report_checks -path_delay min -from $port -to $pin -format full_clock -fields {slew} -digits 1
  report_checks -path_delay max -from $port -to $pin -format full_clock -fields {slew} -digits 1
}
