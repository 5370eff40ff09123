set clock_period_ps 1017.25
set scan_output_share 0.2
set scan_input_share 0.2
source constraints/icefield_rdm.sdc

# scan_en stays free so that repair sees the shift paths too, but it is a
# constant in both sign-off modes, so its own fan-out needs only slew repair
set_false_path -from [get_ports scan_en]
