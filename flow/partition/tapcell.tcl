# Partition rows and taps

source flow/partition/read_views.tcl
read_db $::env(IN_DB)

# Cut rows around the macros and add taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Report the floorplan
source flow/partition/report.tcl
report_block_area $::env(BUILD_DIR)/reports/floorplan/area.txt

write_db $::env(OUT_DB)
write_def $::env(BUILD_DIR)/floorplan.def
