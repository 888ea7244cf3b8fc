# Global routing

source flow/backend/open.tcl

# Derate the layers' capacity
# The lower layers lose most to pin access and the power straps, so they are derated harder.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and keep the congestion map
# Timing from the placement estimate ranks the critical nets for resistance-aware routing.
estimate_parasitics -placement
set report_dir $::env(BUILD_DIR)/reports/route
file mkdir $report_dir
global_route \
  -congestion_iterations $::env(GRT_ITERATIONS) \
  -congestion_report_file $report_dir/congestion.rpt \
  -allow_congestion \
  -verbose {*}$::env(GRT_EXTRA_ARGS)

# Count the congested gcells the router left
set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
  set congestion [open $report_dir/congestion.rpt]
  set overflow [regexp -all -line {^\s*violation type} [read $congestion]]
  close $congestion
}

# Repair what the routed wires break, then setup and hold
# The routes are left behind afterwards and the detailed step routes globally afresh, because
# global_route -end_incremental after this many changes stops with GRT-0228.
estimate_parasitics -global_routing
report_level_clocks $report_dir global_before_repair
report_stage global_before_repair [list congested_gcells $overflow]
if {$::env(GRT_REPAIR)} {
  # The slew margin covers the detailed route's longer wires: without it, pins on one wide
  # fanout ended up to 10 ps over the limit after routing.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose

  # Repair hold in a bounded number of iterations
  # The repair fixes the bulk in a few hundred iterations and then loops on single scan-in
  # endpoints, adding buffers that change nothing, so its iterations are capped.
  foreach pattern $::env(HOLD_CELLS) {
    unset_dont_use [get_lib_cells */$pattern]
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -max_iterations $::env(GRT_HOLD_ITERATIONS) -verbose
  global_connect
  legalise
  check_placement -verbose
}

# Report on the placement estimate, since the repaired nets have no routes yet
estimate_parasitics -placement
report_stage global_after_repair

write_db $::env(OUT_DB)
