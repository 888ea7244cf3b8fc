# Detailed routing

source flow/backend/open.tcl
source flow/backend/detail_route.tcl

# Route globally again
# After the repair the placement has changed, and without it the routes of the global step are
# not kept in the database, so the detailed step always routes globally first. A few dozen
# overflows in hot spots are left to the detailed router, so congestion is allowed here.
set report_dir $::env(BUILD_DIR)/reports/route
file mkdir $report_dir
estimate_parasitics -placement
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $report_dir/congestion_final.rpt \
  -allow_congestion -verbose {*}$::env(GRT_EXTRA_ARGS)

# Repair antennas where the kit gives rules
# The ASAP7 technology LEF has no antenna rules, so there the repair has nothing to judge and
# only says so.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5
} else {
  puts "route: the technology has no antenna rules, antenna repair skipped"
}

estimate_parasitics -global_routing
report_level_clocks $report_dir global
report_paths global
report_stage global

# Route and count the router's markers
set markers [route_in_detail $report_dir]
puts "route: $markers router markers left"

# Report the router's result
# Extracted timing waits for the finishing stage, where the database is complete.
report_stage detail [list router_markers $markers]

write_db $::env(OUT_DB)
