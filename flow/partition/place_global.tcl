# Partition global placement

source flow/partition/read_views.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $kit_set_rc
set_routing_layers -signal M2-M6 -clock M4-M6
global_connect

# Keep the excluded cells out of repair
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}

# Drop the synthesis buffers, repair builds its own trees after placement
remove_buffers

# Place timing and routability driven
# Keep none of the placer's trial repairs, because kept ones string the 10,000-load scan_en net into one long chain.
global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven \
  -routability_driven \
  -keep_resize_below_overflow 0

write_db $::env(OUT_DB)
