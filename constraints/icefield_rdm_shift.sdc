set clock_period_ps 10000.0
set scan_output_share 0.4
set scan_input_share 0.4
source constraints/icefield_rdm.sdc

# clock drivers; the flow's own SDC leaves them out, since a timing view
# written with them counts the driver into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]

# scan shift at 100 MHz
set_case_analysis 1 [get_ports scan_en]
