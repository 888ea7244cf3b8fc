# Timing ECO on the routed database: choice of swaps
#
# Only threshold voltages are swapped, since the three flavours of a cell share one layout. This
# session chooses the swaps and writes them as a list, and eco_apply.py makes them on the routed
# database. The swaps cannot be written from here: a swap outside an incremental global route
# crashes in the router's callback, and inside one the router drops the wires of every net on the
# swapped cell. Rerouting new cells failed too: detailed_route kept the old wires of every net
# that the incremental global route had guided, with 2.3 million violations by 80%.

source flow/backend/open.tcl

# Extract and load the parasitics at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/tmp/eco_before.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_stage eco_before

# Flavour of a master, and its faster or slower twin
set flavours {R L SL}
proc twin {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set position [expr {[lsearch $::flavours $flavour] + $step}]
  if {$position < 0 || $position >= [llength $::flavours]} {
    return ""
  }
  set name $stem[lindex $::flavours $position]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc swap {inst step} {
  set name [twin [$inst getMaster] $step]
  if {$name eq "" || [$inst isFixed]} {
    return 0
  }
  replace_cell [$inst getName] $name
  return 1
}

# Driver cell of a pin's net
proc driver_of {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

# Note every cell's master, so that the swaps can be listed at the end
set block [ord::get_db_block]
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# Open an incremental global route
# A swap outside one crashes in the router's callback (signal 11 in addDirtyNet). It is never
# closed, and this session's database is not kept.
global_route -start_incremental

# Speed up setup paths by threshold voltage alone
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Undo the repair's swaps to other cells
# Its vt_swap move also changes a cell for another of equal footprint (HB4xp67 for BUFx4), whose
# pins lie elsewhere.
set reverted 0
foreach inst [$block getInsts] {
  set before [dict get $original [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$after ne $before && [regsub {_(R|L|SL)$} $after ""] ne [regsub {_(R|L|SL)$} $before ""]} {
    replace_cell [$inst getName] $before
    incr reverted
  }
}
puts "eco: $reverted swaps to other cells undone"

# Speed up the drivers of slow data transitions
set report $::env(BUILD_DIR)/tmp/eco_slew.rpt
report_check_types -max_slew -violators > $report
set file [open $report]
set driven {}
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] && [lsearch $driven $pin] < 0} {
    lappend driven $pin
    set inst [driver_of $pin]
    if {$inst ne ""} {
      swap $inst 1
    }
  }
}
close $file
puts "eco: [llength $driven] slew violators"

# Speed up clock drivers whose sinks see slow edges
# The slow corner's edge is the measure. Clock edges at the slow corner were 6% slower than at the
# typical one, where sign-off allows 60 ps.
set clock_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_PS)} {
    set inst [driver_of [get_full_name $pin]]
    if {$inst ne ""} {
      dict set clock_drivers [$inst getName] $inst
    }
  }
}
dict for {name inst} $clock_drivers {
  swap $inst 1
}
puts "eco: [dict size $clock_drivers] clock drivers over $::env(ECO_CLOCK_SLEW_PS) ps"

# Slow down hold paths where setup has room
# Each failing path's last data cell whose setup slack allows it is swapped one flavour slower.
# The paths are read from a report, since the path objects' points crash OpenSTA here (an
# assertion in Path::prevArc), and the cells are chosen before any swap.
set setup_room [expr {2 * $::env(ECO_SETUP_MARGIN)}]
set report $::env(BUILD_DIR)/tmp/eco_hold.rpt
foreach round {1 2 3} {
  report_checks -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 200 \
    -endpoint_path_count 1 -format full -digits 2 > $report
  set file [open $report]
  set paths 0
  set outputs {}
  set chosen [dict create]
  foreach line [split [read $file] \n] {
    if {[string match "Startpoint:*" $line]} {
      incr paths
      set outputs {}
      set in_data 1
    } elseif {[string match "*data arrival time*" $line] && [info exists in_data] && $in_data} {
      set in_data 0
      foreach pin_name [lreverse $outputs] {
        set pin [get_pins $pin_name]
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(SDF|DFF|ICG|fakeram)} [get_property $cell ref_name]] || [get_property $pin slack_max] < $setup_room} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[twin [$inst getMaster] -1] ne ""} {
          dict set chosen [$inst getName] $inst
          break
        }
      }
    } elseif {[info exists in_data] && $in_data && [regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)\s+\(\S+\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
        lappend outputs $pin_name
      }
    }
  }
  close $file
  dict for {name inst} $chosen {
    swap $inst -1
  }
  puts "eco: hold round $round, $paths paths, [dict size $chosen] cells slowed"
  if {[dict size $chosen] == 0} {
    break
  }
}
# Write the swaps where eco_apply.py reads them
set list_file $::env(OUT_DB)
set file [open $list_file w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $original [$inst getName]]} {
    puts $file "[$inst getName] $master"
    incr count
  }
}
close $file
puts "eco: $count threshold voltage swaps written to $list_file"

# Report on the placement estimate
# The swapped cells' nets have lost their wires in this session, so the extracted figures come
# from the finishing stage.
estimate_parasitics -placement
report_stage eco_choice [list vt_swaps $count]
