# Top legalisation

source flow/top/read_views.tcl
read_db $::env(IN_DB)
read_sdc constraints/wgu_top.sdc
source $kit_set_rc

# Legalise the port buffers, seeded in the channels
detailed_placement -max_displacement $::env(TOP_DISPLACEMENT)
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $::env(OUT_DB)
