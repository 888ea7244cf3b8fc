# Top clock trees
#
# clk reaches the partitions by a buffered trunk: from the clk pin on the west edge along the
# channel between rows 1 and 2 to the spine, then down and up the spine to the two pin
# channels, and along each to a tap between the facing clock pins of one column's two
# partitions. The trunk is drawn in a wide wire. The partitions' own trees follow their pins.
# The top's registers in each channel hang on the trunk through a chain of delay buffers and a
# tree of their own, and the chain is sized so that they arrive at the mean of the
# partitions' register arrivals. ring_clk gets a tree of its own.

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
# The top's registers aim at their mean, from which the partition's port delays count.
set clock_file [open $::env(PARTITION_VIEWS)/wgu_partition_clock_slow.txt]
set partition_mid ""
foreach line [split [read $clock_file] \n] {
  if {[regexp {flops\s+sinks\s+\d+\s+late_ps min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)} $line -> low mean high]} {
    set partition_mid $mean
  }
}
close $clock_file
if {$partition_mid eq ""} {
  error "cts: no register arrivals in wgu_partition_clock_slow.txt"
}
puts [format "cts: partition registers arrive %.1f ps after its clock pin on average at SS" $partition_mid]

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

# Find the spine, the channels and the partitions' rows
set core [$block getCoreArea]
set row_boxes [dict create]
set spine_west 0
set spine_east 1e12
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  dict set row_boxes [$box yMin] [list [$box yMin] [$box yMax]]
  if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set row_spans [lmap key [lsort -integer [dict keys $row_boxes]] {dict get $row_boxes $key}]
if {[llength $row_spans] != 4} {
  error "cts: expected four rows of partitions, found [llength $row_spans]"
}
set channel_low [list [$core yMin]]
set channel_high {}
foreach span $row_spans {
  lappend channel_high [lindex $span 0]
  lappend channel_low [lindex $span 1]
}
set channel_low [lrange $channel_low 0 3]
set channel_centre [lmap low $channel_low high $channel_high {expr {($low + $high) / 2.0 / $dbu}}]
set channel_names {south channel_a channel_c channel_b}
set spine_x [expr {($spine_west + $spine_east) / 2.0 / $dbu}]
set zone_west [expr {$spine_west / double($dbu) - $::env(TOP_CROSSING_ZONE)}]
set zone_east [expr {$spine_east / double($dbu) + $::env(TOP_CROSSING_ZONE)}]

# Pair the partition clock pins across their pin channel
# Partition p stands in row p / 2 and column p % 2, and rows 0 and 1 face each other across
# channel A, rows 2 and 3 across channel B.
set pairs [dict create]
foreach iterm $partition_pins {
  regexp {u_part(\d+)} [[$iterm getInst] getName] -> number
  set key [list [expr {$number / 4}] [expr {$number % 2}]]
  dict lappend pairs $key $iterm
}
if {[dict size $pairs] != 4} {
  error "cts: expected four pairs of partition clock pins, found [dict size $pairs]"
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu + 1.0}]

# The trunk
# The root stands at the pin, one buffer halfway to the spine, and the spine's centre buffer
# beside row 1 drives a junction beside each pin channel, which drives that channel's two taps.
# No trunk wire is longer than about 180 um, and each partition pin sees five stages.
set middle_y [lindex $channel_centre 2]
set row1_top [expr {[lindex [lindex $row_spans 1] 1] / double($dbu)}]
set row1_bottom [expr {[lindex [lindex $row_spans 1] 0] / double($dbu)}]
set row2_top [expr {[lindex [lindex $row_spans 2] 1] / double($dbu)}]
set root [place_buffer clk_trunk_root $trunk_master $port_x $middle_y]
[$root findITerm A] connect $clk_net
set west [place_buffer clk_trunk_west $trunk_master [expr {($port_x + $zone_west) / 2.0}] $middle_y]
set net [clock_net clk_trunk_0]
[$root findITerm Y] connect $net
[$west findITerm A] connect $net
set centre [place_buffer clk_trunk_centre $trunk_master $spine_x [expr {$row1_top - 2.0}]]
set net [clock_net clk_trunk_1]
[$west findITerm Y] connect $net
[$centre findITerm A] connect $net
set junction_a [place_buffer clk_trunk_channel_a $trunk_master $spine_x [expr {$row1_bottom + 2.0}]]
set junction_b [place_buffer clk_trunk_channel_b $trunk_master $spine_x [expr {$row2_top - 2.0}]]
set net [clock_net clk_trunk_2]
[$centre findITerm Y] connect $net
[$junction_a findITerm A] connect $net
[$junction_b findITerm A] connect $net
set junction_nets [list [clock_net clk_trunk_3a] [clock_net clk_trunk_3b]]
[$junction_a findITerm Y] connect [lindex $junction_nets 0]
[$junction_b findITerm Y] connect [lindex $junction_nets 1]

# A tap between each pair of facing partition pins
set tap_nets {}
dict for {key pins} $pairs {
  lassign $key channel column
  lassign [[lindex $pins 0] getAvgXY] found x y
  set y [lindex $channel_centre [expr {$channel == 0 ? 1 : 3}]]
  set tap [place_buffer clk_tap_${channel}_$column $trunk_master [expr {double($x) / $dbu}] $y]
  [$tap findITerm A] connect [lindex $junction_nets $channel]
  set net [clock_net clk_pair_${channel}_$column]
  [$tap findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set tap_nets $key $net
}

# Draw the trunk in a wide wire
# The layers' width tables allow 0.16 um on M6 and M7, which asks 0.072 um of spacing. The tap
# nets are about 10 um of M7 with a via stack at each end. In the default width, on the fourth
# routed top of the second floorplan, the taps took 61.6 ps at SS against 50.9 ps on the
# placement estimate, so they take the wide wire too.
create_ndr -name clock_trunk \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.16 M7 0.16} \
  -spacing {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.072 M7 0.072}
foreach name {clk clk_trunk_0 clk_trunk_1 clk_trunk_2 clk_trunk_3a clk_trunk_3b} {
  assign_ndr -ndr clock_trunk -net $name
}
dict for {key net} $tap_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# A register root in each channel, outside the crossing zone, fed from the trunk
# The pin channels' registers hang on their junction and the middle channel's on the centre
# buffer. The south channel's hang on a buffer in the spine beside row 0, fed from channel A's
# junction: wired straight to the junction, their 180 um branch loaded the west tap's side of
# the junction net, and the west pair's clock pins came 10 ps after the east pair's.
set row0_top [expr {[lindex [lindex $row_spans 0] 1] / double($dbu)}]
set south_feed [place_buffer clk_trunk_south $trunk_master $spine_x [expr {$row0_top - 2.0}]]
[$south_feed findITerm A] connect [lindex $junction_nets 0]
# Name the net apart from its buffer, since the SPEF's internal nodes of a net named like an
# instance read as that instance's pins and OpenSTA then drops the net's parasitics
set south_net [clock_net clk_trunk_south_feed]
[$south_feed findITerm Y] connect $south_net
# The feed runs 169 um down the spine to the south channel's delay chain and is drawn in the
# trunk's wide wire too. In the default width it took 85 ps at FF from the feed buffer's output
# through the first delay buffer on the routed top of the second floorplan, where the channel A
# feed took 26 ps through its first delay buffer, and the activation skid buffer's registers came
# 56 ps after the mean of the port registers at SS (the port skew limit is 50 ps) and missed hold
# at FF by 28.8 ps from act_tdata.
assign_ndr -ndr clock_trunk -net clk_trunk_south_feed
set feeds [list $south_net [lindex $junction_nets 0] [$block findNet clk_trunk_2] [lindex $junction_nets 1]]
set channel_pairs {0 0 {} 1}
# Each register root drives one buffer on either side of the crossing zone, and each side gets a
# tree of its own. With one tree for a whole channel, the tree builder's clusters took in
# registers from both sides of the zone: on the routed top of the second floorplan six leaf nets
# spanned it (up to 358 um across), and the last leaf before the latest register fed 21 flops
# over 212 um, whose edge reached them at 197 ps and 627.2 ps after the clk pin.
set register_roots {}
set register_nets {}
set side_nets {}
set side_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
for {set channel 0} {$channel < 4} {incr channel} {
  set centre_y [lindex $channel_centre $channel]
  set register_root [place_buffer clk_regs_root_$channel $trunk_master [expr {$zone_west - 2.0}] $centre_y]
  [$register_root findITerm A] connect [lindex $feeds $channel]
  set register_net [clock_net clk_regs_$channel]
  [$register_root findITerm Y] connect $register_net
  # Once the trees are built the side buffers stand up to 140 um along the channel from the root.
  # In the default width on M6 that net took the routed top registers 54 ps past the placement
  # estimate (fourth routed top of the second floorplan), so it is drawn in the wide wire. In the
  # default width the first global route's M6 overflow stayed at 1,579 against 1,644 in the wide
  # wire, so the wide roots are not what fills M6 (top routes on the repaired RTL).
  assign_ndr -ndr clock_trunk -net [$register_net getName]
  lappend register_roots $register_root
  lappend register_nets $register_net
  foreach side {west east} x [list [expr {$zone_west - 4.0}] [expr {$zone_east + 2.0}]] {
    set side_buffer [place_buffer clk_regs_side_${channel}_$side $side_master $x $centre_y]
    [$side_buffer findITerm A] connect $register_net
    set side_net [clock_net clk_regs_${channel}_$side]
    [$side_buffer findITerm Y] connect $side_net
    lappend side_nets $side_net
  }
}

# Keep the trunk as built
# The tree builder's long-wire repair and later timing repair would otherwise buffer or resize
# the trunk on one side only, which unbalances the rows. The taps' nets and the delay chains
# follow once the chains are sized. global_connect skips a do-not-touch cell, so the supplies
# are connected first.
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
set counts {0 0 0 0}
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] found x y
  set best 0
  set best_distance inf
  for {set channel 0} {$channel < 4} {incr channel} {
    set low [lindex $channel_low $channel]
    set high [lindex $channel_high $channel]
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance < $best_distance} {
      set best $channel
      set best_distance $distance
    }
  }
  set side [expr {$x < ($spine_west + $spine_east) / 2 ? 0 : 1}]
  $iterm connect [lindex $side_nets [expr {2 * $best + $side}]]
  lset counts $best [expr {[lindex $counts $best] + 1}]
}
puts "cts: registers by channel, south, A, C and B: $counts"

# Build the register trees below the register roots, and the ring_clk tree
# Without -repair_clock_nets: its long-wire repair walks the held trunk too and stops there.
set cts_args [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable]
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend cts_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
set tree_nets [concat [lmap net $side_nets {$net getName}] ring_clk]
clock_tree_synthesis {*}$cts_args -clk_nets $tree_nets -apply_ndr none {*}$::env(CTS_EXTRA_ARGS)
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

# Delay each channel's registers to the mean of the partitions' register arrivals
# A buffer at a time goes in ahead of the register root, until the channel's mean arrival
# reaches the target or the next buffer would overshoot it by more than it undershoots. The
# target is the mean over all eight partitions' pins.
estimate_parasitics -placement
set partition_arrival [mean_arrival $partition_pins]
set target [expr {$partition_arrival + $partition_mid}]
for {set channel 0} {$channel < 4} {incr channel} {
  set registers [tree_registers [lindex $register_nets $channel]]
  if {![llength $registers]} {
    puts "cts: [lindex $channel_names $channel] has no registers"
    continue
  }
  set arrival [mean_arrival $registers]
  set root [lindex $register_roots $channel]
  set added 0
  while {$arrival < $target && $added < $::env(MAX_DELAY_BUFFERS)} {
    set input [$root findITerm A]
    set feed [$input getNet]
    # The trunk nets are held, so the feed is released while the buffer goes in
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $input disconnect
    lassign [$root getLocation] x y
    set buffer [odb::dbInst_create $block $delay_master clk_delay_${channel}_$added]
    $buffer setLocation $x [expr {$y + [$delay_master getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [clock_net clk_delayed_${channel}_$added]
    [$buffer findITerm Y] connect $net
    $input connect $net
    $feed setDoNotTouch $held
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $registers]
    incr added
    if {$arrival > $target && $arrival - $target > $target - $previous} {
      # one buffer too many: take it out again
      $feed setDoNotTouch 0
      $input disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $input connect $feed
      $feed setDoNotTouch $held
      incr added -1
      estimate_parasitics -placement
      set arrival [mean_arrival $registers]
      break
    }
  }
  puts [format "cts: %s partition pins %.1f ps, target %.1f ps, registers %.1f ps after %d delay buffers" \
    [lindex $channel_names $channel] $partition_arrival $target $arrival $added]
}

hold_cells {clk_tap_* clk_delay_*} 1
hold_cells {clk_regs_root_* clk_regs_side_*} 0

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
dict for {key pins} $pairs {
  lassign $key channel column
  puts $file [format "pair %s column %d  partition pins %6.1f ps" [expr {$channel == 0 ? "A" : "B"}] $column [mean_arrival $pins]]
}
for {set channel 0} {$channel < 4} {incr channel} {
  set registers [tree_registers [lindex $register_nets $channel]]
  if {![llength $registers]} {
    continue
  }
  puts $file [format "%-9s  partition registers about %6.1f ps  top registers %6.1f ps" \
    [lindex $channel_names $channel] [expr {[mean_arrival $partition_pins] + $partition_mid}] [mean_arrival $registers]]
}
close $file
puts [exec cat $report_dir/tree_rows.txt]
report_stage tree

write_db $::env(OUT_DB)
