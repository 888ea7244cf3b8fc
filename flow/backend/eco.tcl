# Timing ECO on the routed database
#
# Only threshold voltages are swapped. Cells of one function share their layout across the
# three flavours, so a swap moves no pin and changes no wire. Rerouting the nets of new cells on
# the routed database failed: detailed_route kept the old wires of every net that the incremental
# global route had guided, and its first iteration reported 2.3 million violations by 80%.

source flow/backend/open.tcl

# Extract and load the parasitics at each corner
proc load_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(BUILD_DIR)/tmp/$name.spef
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
load_parasitics eco_before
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

set swaps 0
proc swap {inst step} {
  set name [twin [$inst getMaster] $step]
  if {$name eq "" || [$inst isFixed]} {
    return 0
  }
  replace_cell [$inst getName] $name
  incr ::swaps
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

# Open an incremental global route
# A swap outside one crashes in the router's callback (signal 11 in addDirtyNet). It is never
# closed, since no net is rerouted.
global_route -start_incremental

# Speed up setup paths by threshold voltage alone
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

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
puts "eco: $swaps threshold voltage swaps"

# Report on fresh parasitics
load_parasitics eco_after
report_stage eco_after [list vt_swaps $swaps]

write_db $::env(OUT_DB)
