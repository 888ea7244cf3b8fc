# Top routing step: a back-end routing script run with the top's layer ceiling
#
# The global router blocks the top layer of its range over a hardened block that obstructs the
# layer below it, as it takes a single layer there to be unusable. With the top's signals on M2
# to M7 it counted no M7 track over the partitions, whose abstract obstructs M1 to M6, so every
# net that crossed a partition overflowed (466,262 on the fourth trial's tree, 244,214 of it on
# M3, with FastRoute). The top's routing steps therefore give the global router one layer more,
# GRT_CEILING_LAYER, at no capacity (its adjustment is 1.0 in GRT_ADJUSTMENTS), and hold the
# detailed router to the signal layers.

set route_layers [split $::env(SIGNAL_LAYERS) -]
set ::route_bottom [lindex $route_layers 0]
set ::route_top [lindex $route_layers end]
set ::env(SIGNAL_LAYERS) "$::route_bottom-$::env(GRT_CEILING_LAYER)"

# Route the clock nets without non-default rules, except the trunk's wide wire
# Under congestion FastRoute drops a clock net's rule one net at a time and starts its rip-up
# rounds again after each, which on the twenty rule nets that the tree builder once gave would
# repeat them twenty times. The trunk's seven nets keep their rule, since its width is part of
# the clock budget.
# The detailed step keeps the guides of the global step when no repair ran in between, since
# the placement is then unchanged and a second global route took 20 minutes.
# Keep signal wires out of the spine beside the partition rows
# The spine carries only its own cells, its power straps and the clk trunk. Left open, its M3
# and M5 took the vertical runs between channels that belong on M7 over the partitions: on the
# routed top of the second floorplan 47 mm of M3 and 23 mm of M5 ran in the spine beside the
# rows, 480 nets over 50 um each, and the worst setup path's drain enable ran 167 um of M3 there.
# Beside a row the spine's M2 to M6 serve only the few trunk buffers that stand in it, since the
# partitions obstruct those layers on both sides, so they keep a small share of their capacity.
proc adjust_spine {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set spine_west 0
  set spine_east [$core xMax]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $middle} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set rows [lsort -unique -integer -index 0 $rows]
  foreach row $rows {
    lassign $row low high
    set region [list [expr {double($spine_west) / $dbu}] [expr {double($low) / $dbu}] \
      [expr {double($spine_east) / $dbu}] [expr {double($high) / $dbu}]]
    foreach layer $::env(GRT_SPINE_LAYERS) {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(GRT_SPINE_ADJUSTMENT)
    }
  }
  puts "route: spine x [expr {double($spine_west) / $dbu}] to [expr {double($spine_east) / $dbu}] um beside\
    [llength $rows] rows, $::env(GRT_SPINE_LAYERS) adjusted by $::env(GRT_SPINE_ADJUSTMENT)"
}

rename global_route stock_global_route
proc global_route {args} {
  if {[env_or REUSE_GUIDES 0] && !$::env(GRT_REPAIR)} {
    puts "route: guides of the global step kept"
    return
  }
  # The layers' and the spine's capacity are set once a session, before its first global route,
  # so that an ECO's incremental route sees the same capacity as the routing steps
  if {![info exists ::capacity_set]} {
    set ::capacity_set 1
    foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    if {[env_or GRT_SPINE_LAYERS ""] ne ""} {
      adjust_spine
    }
  }
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "route: non-default rules taken off $cleared nets"
  # An incremental route closes with the top's own bounds: without them it ran the default 50
  # congestion iterations over the whole top's overflow, and an ECO's route of 1,647 nets had not
  # ended after 78 minutes
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS)
  }
  stock_global_route {*}$args
}

# Hold the detailed router to the signal layers, which it takes from set_routing_layers
# With GUIDES_DB set, the step stops at the detailed route and writes the database with its global
# routes as guides, which flow/top/guides.py then mends before a step of its own routes them.
rename detailed_route stock_detailed_route
proc detailed_route {args} {
  if {[env_or GUIDES_DB ""] ne ""} {
    write_db $::env(GUIDES_DB)
    puts "route: guides written to $::env(GUIDES_DB), detailed route left to the next step"
    exit
  }
  set_routing_layers -signal $::route_bottom-$::route_top -clock $::clock_layers
  stock_detailed_route {*}$args
}

# Move an ECO's new cells into the channels before the detailed placer sees them
# Repair buffers land on the straight line between their pins, often over a partition or in a
# crossing zone, where the detailed placer finds no row nearby.
if {$::env(STAGE) eq "eco"} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    move_into_channels
    stock_detailed_placement {*}$args
  }
}

source $::env(ROUTE_SCRIPT)
