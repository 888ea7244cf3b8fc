# Top clock trees
#
# clk reaches the partitions by a buffered trunk: from the clk pin on the west edge along the
# middle channel to the spine, then north and south to a junction between each pair of rows,
# and from there to a tap beside each row's two partition clock pins. The partitions' own trees
# follow their pins. The top's registers in each channel hang on a tap through a chain of delay
# buffers and a tree of their own, and the chain is sized so that they arrive in the middle of
# the partitions' register arrivals. ring_clk gets a tree of its own.

source flow/top/read_views.tcl
source flow/backend/report.tcl
source flow/top/legalise.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $kit_set_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}
# Estimate clock wires on the layer that carries the trunk, which is most of the top's insertion
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(DELAY_BUFFER)]

# Read the partition's register arrivals behind its clock pin at the slow corner
# The views give the minimum and maximum late arrival; the top's registers aim at the middle.
set clock_file [open $::env(PARTITION_VIEWS)/wgu_partition_clock_slow.txt]
set partition_mid ""
foreach line [split [read $clock_file] \n] {
  if {[regexp {flops\s+sinks\s+\d+\s+late_ps min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)} $line -> low mean high]} {
    set partition_mid [expr {($low + $high) / 2.0}]
  }
}
close $clock_file
if {$partition_mid eq ""} {
  error "cts: no register arrivals in wgu_partition_clock_slow.txt"
}
puts [format "cts: partition registers arrive %.1f ps after its clock pin, midway at SS" $partition_mid]

# Place a buffer at a point given in microns, left to the legaliser
proc place_buffer {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  set half [expr {[$master getWidth] / 2}]
  $inst setLocation [expr {int($x * $::dbu) - $half}] [expr {int($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Detach every sink of clk
set clk_net [$block findNet clk]
set partition_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  if {[[[$iterm getInst] getMaster] getName] eq "wgu_partition"} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $partition_pins $register_pins] {
  $iterm disconnect
}
puts "cts: [llength $partition_pins] partition clock pins and [llength $register_pins] register clock pins detached"

# Group the partition pins by row, south to north
set rows [dict create]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend rows $y $iterm
}
set row_ys [lsort -integer [dict keys $rows]]
if {[llength $row_ys] != 4} {
  error "cts: expected four rows of partition clock pins, found [llength $row_ys]"
}
set spine_x 0.0
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set spine_x [expr {$spine_x + $x}]
}
set spine_x [expr {$spine_x / [llength $partition_pins] / $dbu}]
set pin_y [lmap y $row_ys {expr {double($y) / $dbu}}]
set middle_y [expr {([lindex $pin_y 1] + [lindex $pin_y 2]) / 2.0}]
set south_y [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2.0}]
set north_y [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2.0}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu + 1.0}]

# The trunk
# The west run is split once, and the spine centre drives the north and south runs itself, so
# that no trunk wire is longer than about 180 um and the pins see five stages.
set root [place_buffer clk_trunk_root $trunk_master $port_x $middle_y]
[$root findITerm A] connect $clk_net
set west [place_buffer clk_trunk_west $trunk_master [expr {($port_x + $spine_x) / 2.0}] $middle_y]
set net [clock_net clk_trunk_0]
[$root findITerm Y] connect $net
[$west findITerm A] connect $net
set centre [place_buffer clk_trunk_centre $trunk_master $spine_x $middle_y]
set net [clock_net clk_trunk_1]
[$west findITerm Y] connect $net
[$centre findITerm A] connect $net
set north [place_buffer clk_trunk_north $trunk_master $spine_x $north_y]
set south [place_buffer clk_trunk_south $trunk_master $spine_x $south_y]
set net [clock_net clk_trunk_2]
[$centre findITerm Y] connect $net
[$north findITerm A] connect $net
[$south findITerm A] connect $net
set junction_nets [list [clock_net clk_trunk_3s] [clock_net clk_trunk_3n]]
[$south findITerm Y] connect [lindex $junction_nets 0]
[$north findITerm Y] connect [lindex $junction_nets 1]

# A tap beside each row's partition pins
set taps {}
set tap_nets {}
for {set row 0} {$row < 4} {incr row} {
  set y [lindex $pin_y $row]
  set tap [place_buffer clk_tap_$row $trunk_master $spine_x $y]
  [$tap findITerm A] connect [lindex $junction_nets [expr {$row / 2}]]
  set net [clock_net clk_row_$row]
  [$tap findITerm Y] connect $net
  foreach iterm [dict get $rows [lindex $row_ys $row]] {
    $iterm connect $net
  }
  lappend taps $tap
  lappend tap_nets $net
}

# A register root in each channel, at the spine, fed by a row's tap
# The top's registers lie in five channels: the south one, the three between the rows and the
# north one. Hung on the nearest row's tap, one tree took the channels below and above a row,
# and the builder's inner buffers stood over the partition between them. Legalised into one
# channel or the other, they sent the paths across the row and back: row 0's registers arrived
# at 680.2 ps on average after legalisation against 588.9 ps before, and up to 883.6 ps after
# repair. Each channel now has its own tree, whose buffers stay inside it. The channel below a
# row and the one between rows 0 and 1 take row 0's tap, and each other channel the tap of the
# row below it.
set row_boxes [dict create]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  dict lappend row_boxes $y [list [$box yMin] [$box yMax]]
}
set channel_low [list [[$block getCoreArea] yMin]]
set channel_high {}
foreach y $row_ys {
  set bottom [tcl::mathfunc::min {*}[lmap box [dict get $row_boxes $y] {lindex $box 0}]]
  set top [tcl::mathfunc::max {*}[lmap box [dict get $row_boxes $y] {lindex $box 1}]]
  lappend channel_high $bottom
  lappend channel_low $top
}
lappend channel_high [[$block getCoreArea] yMax]
set channel_rows {0 0 1 2 3}
set register_roots {}
set register_nets {}
for {set channel 0} {$channel < 5} {incr channel} {
  set y [expr {([lindex $channel_low $channel] + [lindex $channel_high $channel]) / 2.0 / $dbu}]
  set register_root [place_buffer clk_regs_root_$channel $trunk_master $spine_x $y]
  [$register_root findITerm A] connect [lindex $tap_nets [lindex $channel_rows $channel]]
  set register_net [clock_net clk_regs_$channel]
  [$register_root findITerm Y] connect $register_net
  lappend register_roots $register_root
  lappend register_nets $register_net
}

# Keep the trunk as built
# The tree builder's long-wire repair and later timing repair would otherwise buffer or resize
# the trunk on one side only, which unbalances the rows. The taps' nets and the delay chains
# follow once the chains are sized. global_connect skips a do-not-touch cell, so the supplies
# are connected first: the first routed top had all 28 trunk, tap, root and delay cells unpowered.
proc hold_cells {patterns with_nets} {
  global_connect
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        if {$with_nets} {
          [[$inst findITerm Y] getNet] setDoNotTouch 1
        }
      }
    }
  }
}
hold_cells {clk_trunk_*} 1

# Hang each register on the tree of its channel
# A register in the spine beside a row takes the nearer channel.
set counts {0 0 0 0 0}
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] found x y
  set best 0
  set best_distance inf
  for {set channel 0} {$channel < 5} {incr channel} {
    set low [lindex $channel_low $channel]
    set high [lindex $channel_high $channel]
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance < $best_distance} {
      set best $channel
      set best_distance $distance
    }
  }
  $iterm connect [lindex $register_nets $best]
  lset counts $best [expr {[lindex $counts $best] + 1}]
}
puts "cts: registers by channel, south to north: $counts"

# Build the register trees below the register roots, and the ring_clk tree
# Without -repair_clock_nets: its long-wire repair walks the held trunk too and stops there.
set cts_args [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable]
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend cts_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
set tree_nets [concat [lmap net $register_nets {$net getName}] ring_clk]
clock_tree_synthesis {*}$cts_args -clk_nets $tree_nets {*}$::env(CTS_EXTRA_ARGS)
set_propagated_clock [all_clocks]

# Late arrival at the slow corner, in ps, averaged over pins
# The worst-slack query brings the arrivals up to date first.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set vertex [lindex [[sta::find_pin [$pin getName]] vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key name corner edge
      if {$name eq "clk" && $edge eq "rise"} {
        lappend times [expr {1e12 * $time}]
      }
    }
  }
  if {![llength $times]} {
    error "cts: no clk arrival at [llength $pins] pins"
  }
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Registers below a register root, found through the tree's buffers
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    } else {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[tree_registers [$output getNet]]
      }
    }
  }
  return $pins
}

# Delay each channel's registers to the middle of the partitions' register arrivals
# A buffer at a time goes in ahead of the register root, until the channel's mean arrival
# reaches the target or the next buffer would overshoot it by more than it undershoots.
estimate_parasitics -placement
for {set channel 0} {$channel < 5} {incr channel} {
  set row [lindex $channel_rows $channel]
  set registers [tree_registers [lindex $register_nets $channel]]
  if {![llength $registers]} {
    puts "cts: channel $channel has no registers"
    continue
  }
  set partition_arrival [mean_arrival [dict get $rows [lindex $row_ys $row]]]
  set target [expr {$partition_arrival + $partition_mid}]
  set arrival [mean_arrival $registers]
  set root [lindex $register_roots $channel]
  set added 0
  while {$arrival < $target && $added < $::env(MAX_DELAY_BUFFERS)} {
    set input [$root findITerm A]
    set feed [$input getNet]
    $input disconnect
    lassign [$root getLocation] x y
    set buffer [odb::dbInst_create $block $delay_master clk_delay_${channel}_$added]
    $buffer setLocation $x [expr {$y + [$delay_master getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [clock_net clk_delayed_${channel}_$added]
    [$buffer findITerm Y] connect $net
    $input connect $net
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $registers]
    incr added
    if {$arrival > $target && $arrival - $target > $target - $previous} {
      # one buffer too many: take it out again
      $input disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $input connect $feed
      incr added -1
      estimate_parasitics -placement
      set arrival [mean_arrival $registers]
      break
    }
  }
  puts [format "cts: channel %d (row %d's tap) partition pins %.1f ps, target %.1f ps, registers %.1f ps after %d delay buffers" \
    $channel $row $partition_arrival $target $arrival $added]
}

hold_cells {clk_tap_* clk_delay_*} 1
hold_cells {clk_regs_root_*} 0

# Legalise the trunk, the delay buffers and the trees in the channels
global_connect
legalise
check_placement -verbose
estimate_parasitics -placement

# Report insertion by sink class
set report_dir $::env(BUILD_DIR)/reports/cts
file mkdir $report_dir
foreach clock {clk ring_clk} {
  report_clock_arrivals $report_dir/tree_$clock.txt $clock
}
set file [open $report_dir/tree_rows.txt w]
for {set channel 0} {$channel < 5} {incr channel} {
  set row [lindex $channel_rows $channel]
  set registers [tree_registers [lindex $register_nets $channel]]
  if {![llength $registers]} {
    continue
  }
  set partition_arrival [mean_arrival [dict get $rows [lindex $row_ys $row]]]
  puts $file [format "channel %d  row %d partition pins %6.1f ps  partition registers about %6.1f ps  top registers %6.1f ps" \
    $channel $row $partition_arrival [expr {$partition_arrival + $partition_mid}] [mean_arrival $registers]]
}
close $file
puts [exec cat $report_dir/tree_rows.txt]
report_stage tree

write_db $::env(OUT_DB)
