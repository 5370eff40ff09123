source flow/settings_$::env(KIND).tcl
set out $::env(OUT_DIR)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

# one corner a session, so that each view keeps its own clock-to-output
suppress_message STA 1212
define_corners $corner
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_liberty $::env(RAM_LIB)

read_db $out/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -cell_name $::env(DESIGN) -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}
