set clock_period_ps 1017.25
source constraints/icefield_rdm.sdc

# functional mode, also scan capture at speed
set_case_analysis 0 [get_ports scan_en]
