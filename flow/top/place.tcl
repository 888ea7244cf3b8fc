# Top placement

source flow/top/read_views.tcl
read_db $::env(IN_DB)
read_sdc constraints/wgu_top.sdc
source $kit_set_rc

# Legalise the seeded cells in the channels
# Global placement diverged here (GPL-0305): it cannot move cells out from
# under the partitions into 10 um channels. The cells start in the channels
# instead, so the detailed placer only has to spread them locally.
detailed_placement -max_displacement $::env(TOP_DISPLACEMENT)

# Buffer the ports
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -outputs

write_db $::env(OUT_DB)
