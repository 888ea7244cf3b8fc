# Balance the partition's clock tree by delay buffers at the roots of early subtrees

# The tree builder leaves its leaf buffers' arrivals spread over about 80 ps at SS (172 to 257 ps
# on the routed partition of the second floorplan), while the sinks on one leaf lie within 9 ps of
# each other. The spread is therefore between branches: the gated branches have one level more than
# the free ones, and the SRAMs' own feeds arrive first. The flat unit's skew counts that spread in
# full, so each subtree that arrives early gets a chain of delay buffers at its root, as high in the
# tree as its whole subtree allows, until every branch reaches the latest one within the step.
# The estimate is the placement's, with clock wires as M5; on that partition it tracked the routed
# arrivals with a standard deviation of 7.5 ps per sink.

source flow/partition/read_views.tcl
source flow/backend/report.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $kit_set_rc
set_routing_layers -signal M2-M6 -clock M4-M6
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "cts_balance: no cell $::env(CTS_BALANCE_BUFFER)"
}
# The delay that each buffer of a chain is counted at, a little above what one adds in the tree
set step $::env(CTS_BALANCE_BUFFER_PS)
set report_dir $::env(BUILD_DIR)/reports/cts
file mkdir $report_dir

# Late arrival in ps of each clock sink, keyed by its instance and pin
proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set late ""
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key name corner edge
      if {$name eq "clk" && $edge eq "rise"} {
        set late [expr {1e12 * $time}]
      }
    }
    if {$late eq ""} {
      error "cts_balance: no clk arrival at [get_full_name $pin]"
    }
    dict set arrivals [sta::sta_to_db_pin $pin] $late
  }
  return $arrivals
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "cts_balance: [$inst getName] ([[$inst getMaster] getName]) has no clock input"
}

# The cell that drives a net, or "" where a port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Put a chain of count delay buffers between a clock input and the net that feeds it, at the
# input pin
proc insert_chain {input count name} {
  global block buffer_master
  set feed [$input getNet]
  lassign [$input getAvgXY] found x y
  if {!$found} {
    lassign [[$input getInst] getLocation] x y
  }
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  $input disconnect
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $buffer_master ${name}_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_${i}_clk]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
  }
  $input connect $feed
}

# One round: measure, find each tree cell's latest sink, and put delay chains where a whole
# subtree is early on the target by at least one buffer's delay
proc balance_round {round target} {
  global block dbu buffer_master step
  set arrivals [sink_arrivals]

  # Latest sink under each tree cell, and each cell's parent
  set latest [dict create]
  set parent [dict create]
  dict for {iterm late} $arrivals {
    set cell [net_driver [$iterm getNet]]
    while {$cell ne ""} {
      if {![dict exists $latest $cell] || [dict get $latest $cell] < $late} {
        dict set latest $cell $late
      }
      if {[dict exists $parent $cell]} {
        # The path above is known; carry the maximum up it
        set up [dict get $parent $cell]
        while {$up ne ""} {
          if {[dict get $latest $up] < $late} {
            dict set latest $up $late
          }
          set up [dict get $parent $up]
        }
        break
      }
      set up [net_driver [[clock_input $cell] getNet]]
      dict set parent $cell $up
      set cell $up
    }
  }

  # Depth of each cell, so that parents are settled before their children
  set depth [dict create]
  dict for {cell up} $parent {
    set level 0
    while {$up ne ""} {
      incr level
      set up [dict get $parent $up]
    }
    dict set depth $cell $level
  }
  set order [lsort -command {apply {{a b} {
    upvar 1 depth depth
    expr {[dict get $depth $a] - [dict get $depth $b]}
  }}} [dict keys $parent]]

  # Delay given to each cell's subtree from above and at its root
  set shift [dict create]
  set inserted 0
  set chains 0
  foreach cell $order {
    set up [dict get $parent $cell]
    set above [expr {$up eq "" ? 0.0 : [dict get $shift $up]}]
    set deficit [expr {$target - [dict get $latest $cell] - $above}]
    set count [expr {int(floor($deficit / $step))}]
    set own 0.0
    if {$count > 0 && $up ne ""} {
      insert_chain [clock_input $cell] $count clkbal_${round}_$chains
      incr inserted $count
      incr chains
      set own [expr {$count * $step}]
    }
    dict set shift $cell [expr {$above + $own}]
  }

  # A sink on a net that also feeds later subtrees gets a chain of its own
  dict for {iterm late} $arrivals {
    set driver [net_driver [$iterm getNet]]
    set above [expr {$driver eq "" ? 0.0 : [dict get $shift $driver]}]
    set count [expr {int(floor(($target - $late - $above) / $step))}]
    if {$count > 0 && $driver ne ""} {
      insert_chain $iterm $count clkbal_${round}_$chains
      incr inserted $count
      incr chains
    }
  }
  set values [dict values $arrivals]
  puts [format "cts_balance: round %d, sinks %d, late %.1f to %.1f ps, target %.1f ps, %d buffers in %d chains" \
    $round [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target $inserted $chains]
  return $inserted
}

estimate_parasitics -placement
report_clock_arrivals $report_dir/balance_before_clock.txt clk
# Every round aims at the latest sink before the first, so that a chain that overshoots does not
# raise the target of the next; each round fills what the one before left
set target [tcl::mathfunc::max {*}[dict values [sink_arrivals]]]
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  if {[balance_round $round $target] == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
report_clock_arrivals $report_dir/balance_clock.txt clk
report_clock_skew > $report_dir/balance_skew.txt
report_stage balance

write_db $::env(OUT_DB)
