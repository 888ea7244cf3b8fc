# Functional case analysis

# Hold scan_en low for functional sign-off only. The flow leaves it free so
# that the shift paths get hold repair in the same run.
set_case_analysis 0 [get_ports scan_en]
