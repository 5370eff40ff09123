# the kit's own warnings: fast and slow views that differ in a few arcs,
# timing groups on output pins, and the SRAM view read for both corners
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# the SRAM has a typical view only, derated by the SDC
read_liberty -corner slow $::env(RAM_LIB)
read_liberty -corner fast $::env(RAM_LIB)

if {$::env(KIND) eq "top"} {
  read_liberty -corner slow $::env(SLICE_DIR)/rdm_slice_slow.lib
  read_liberty -corner fast $::env(SLICE_DIR)/rdm_slice_fast.lib
}
