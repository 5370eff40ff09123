set clock_period_ps 10000.0
source constraints/icefield_rdm.sdc

# scan shift at 100 MHz
set_case_analysis 1 [get_ports scan_en]
