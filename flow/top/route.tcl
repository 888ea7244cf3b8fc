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
# repeat them twenty times. The trunk's six nets keep their rule, since its width is part of
# the clock budget.
# The detailed step keeps the guides of the global step when no repair ran in between, since
# the placement is then unchanged and a second global route took 20 minutes.
rename global_route stock_global_route
proc global_route {args} {
  if {[env_or REUSE_GUIDES 0] && !$::env(GRT_REPAIR)} {
    puts "route: guides of the global step kept"
    return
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
  stock_global_route {*}$args
}

# Hold the detailed router to the signal layers, which it takes from set_routing_layers
rename detailed_route stock_detailed_route
proc detailed_route {args} {
  set_routing_layers -signal $::route_bottom-$::route_top -clock $::clock_layers
  stock_detailed_route {*}$args
}

source $::env(ROUTE_SCRIPT)
