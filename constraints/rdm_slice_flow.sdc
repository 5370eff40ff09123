set clock_period_ps 1017.25
source constraints/rdm_slice.sdc

# scan_en is left free so that repair sees the shift paths too
