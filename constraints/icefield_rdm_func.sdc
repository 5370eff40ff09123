set clock_period_ps 1017.25
set scan_output_share 0.2
set scan_input_share 0.2
source constraints/icefield_rdm.sdc

# clock drivers; the flow's own SDC leaves them out, since a timing view
# written with them counts the driver into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]

# functional mode, also scan capture at speed
set_case_analysis 0 [get_ports scan_en]
