# Timing ECO on the routed database: buffers

source flow/backend/open.tcl
set block [ord::get_db_block]

# Load the routed parasitics
# The swaps step extracted the routed database before its swaps, which change no wire. Extracting
# here would drop the router's patches from the database that this step keeps.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_stage eco_buffers_before

# Note every cell's master, so that new and resized cells can be found
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# Repair slews and hold with the routes kept
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
foreach pattern $::env(HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$pattern]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -max_iterations $::env(GRT_HOLD_ITERATIONS) -verbose

# Find the new and resized cells and the nets on them
set changed {}
set changed_names [dict create]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
  dict set changed_names $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets on them"

# Legalise the new and resized cells alone
# Every other cell is locked, so that no routed pin moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Drop the old wires of the touched nets and route them again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set report_dir $::env(BUILD_DIR)/reports/eco
file mkdir $report_dir
detailed_route \
  -output_drc $report_dir/drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1

# Count the router's markers
set markers 0
if {[file exists $report_dir/drc.rpt]} {
  set drc [open $report_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts "eco: $markers router markers left"
report_stage eco_buffers_after [list router_markers $markers new_cells [llength $changed]]

write_db $::env(OUT_DB)
