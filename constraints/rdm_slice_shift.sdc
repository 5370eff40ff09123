set clock_period_ps 10000.0
source constraints/rdm_slice.sdc

# scan shift at 100 MHz
set_case_analysis 1 [get_ports scan_en]
