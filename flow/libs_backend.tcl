suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_liberty -corner slow $::env(RAM_LIB)
read_liberty -corner fast $::env(RAM_LIB)

# the top sees each slice through the routed slice's own views
if {$::env(KIND) eq "top"} {
  read_liberty -corner slow $::env(SLICE_DIR)/views/rdm_slice_SS.lib
  read_liberty -corner fast $::env(SLICE_DIR)/views/rdm_slice_FF.lib
}
