# Timing ECO on the routed database: buffers

source flow/backend/open.tcl
source flow/backend/detail_route.tcl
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

# Split the nets whose extracted wires give slow edges
# repair_design judges a net by its own wire estimate, and on the routed partition it saw 32 of
# the 280 pins that the extracted wires put over the limit, all on wide repair-buffer nets in the
# scale logic. Each such net gets a buffer for every group of at most ECO_SPLIT_LOADS loads,
# grouped by halving the loads across their longer side, at the group's centre. The nets are
# found before repair_design runs, which otherwise resized one driver, estimated the net as
# fast and left 20 pins over the limit once it was routed.
proc split_groups {pins} {
  if {[llength $pins] <= $::env(ECO_SPLIT_LOADS)} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}
set report $::env(BUILD_DIR)/tmp/eco_slew_split.rpt
report_check_types -max_slew -violators > $report
set file [open $report]
set slow_nets [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "input"} {
      dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}
close $file
# Place the driver of a net, a cell pin or a port
proc driver_point {net} {
  set db_net [sta::sta_to_db_net $net]
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco: no driver on [get_full_name $net]"
}

set split 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name [dict keys $slow_nets] {
  set net [get_nets $name]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set groups [split_groups $loads]
  set number 0
  foreach group $groups {
    set x 0
    set y 0
    foreach pin $group {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {$x / double([llength $group])}]
    set y [expr {$y / double([llength $group])}]
    # Put the buffer of a net with one group halfway from its driver. At the loads it left the
    # long wire whole and added its own delay: on the partition of commit 88c7d20 it took the path
    # from scan_in[0] to its chain's first flop, 192 um away, to -23.7 ps at SS.
    if {[llength $groups] == 1} {
      lassign [driver_point $net] driver_x driver_y
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
    }
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net $name -load_pins $group -location $location \
      -buffer_name eco_split_${split}_$number -net_name eco_split_net_${split}_$number
    incr number
  }
  incr split
}
puts "eco: [dict size $slow_nets] nets over the slew limit on their extracted wires split"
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

# Route, and unroute the nets of pins that the router finds without access
# The router can stop in pin access with DRT-1231 on a net that the ECO did not touch, when a new
# or moved cell beside it blocks the pin's access to its old wire. Such a net loses its wire and
# the route is tried again, up to ECO_ROUTE_RETRIES times. The router words the error in two ways.
set attempt 0
while {[catch {tee -variable route_log [list route_in_detail $report_dir]} result]} {
  if {!([regexp {No access point for (\S+) \(} $route_log -> pin_name]
        || [regexp {Pin (\S+) does not have access point} $route_log -> pin_name])
      || $attempt >= $::env(ECO_ROUTE_RETRIES)} {
    error "eco: detailed route failed with $result"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: detailed route failed on $pin_name, whose instance is not in the database"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr attempt
  puts "eco: $pin_name has no access point, net [$net getName] unrouted, route attempt [expr {$attempt + 1}]"
}
set markers $result
puts "eco: $markers router markers left"
report_stage eco_buffers_after [list router_markers $markers new_cells [llength $changed]]

write_db $::env(OUT_DB)
