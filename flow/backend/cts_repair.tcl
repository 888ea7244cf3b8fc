# Partition repair after the clock tree

source flow/partition/read_views.tcl
source flow/backend/report.tcl
read_db $::env(IN_DB)

# Read the SDC again with the tree built
# The port delays then count from the registers' mean arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_set_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}
estimate_parasitics -placement
report_stage before_repair

# Repair setup, then hold, at the slow and fast corners together
# The hold margin is kept for flat timing at the top, where a block's hold reads a few ps worse.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
report_stage after_setup
write_db $::env(BUILD_DIR)/tmp/cts_setup.odb

# Free the delay cells for hold repair alone
# The wire-heavy ungated branches keep their delay at FF while the gated ones speed up, which
# leaves thousands of 30 to 60 ps hold misses; with buffers alone the repair stalls.
foreach pattern $::env(HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$pattern]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose

# Legalise the repair buffers
global_connect
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set report_dir $::env(BUILD_DIR)/reports/cts
report_clock_arrivals $report_dir/repair_clock.txt clk
report_paths repair
report_stage repair

write_db $::env(OUT_DB)
