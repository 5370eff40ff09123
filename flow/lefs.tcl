set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(RAM_LEF)
if {$::env(KIND) eq "top"} {
  read_lef $::env(SLICE_DIR)/rdm_slice.lef
}
