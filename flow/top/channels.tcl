# Channel helpers

# Move cells that stand off the channel rows into the nearest channel
# Repair and tree buffers land on the straight line between pins, over a partition or in a
# crossing zone, where the channel rows are cut, and the detailed placer searches only a small
# window. Moved sideways or stacked on the channel's first row, several thousand such cells left
# the detailed placer running for over 20 minutes. Each moved cell now takes the next free place
# in a 5 um stretch of the nearest channel part, filling rows outward from the row nearest its
# old position and spilling into the neighbouring stretches, so the placer starts from nearly
# legal positions. Clock cells in the spine beside a partition, where the trunk stands, stay.
# The fill limit counts the cells that already stand in a stretch's row, and the last stretch of
# a part is the rest of its length. Counting only the moved cells, and with whole stretches only,
# the repeaters of the nets from the south channel up the spine were stacked on the placed cells
# of the last whole stretch of the south channel's west part (x = 190 to 193 um), 6.5 um short of
# its end, and 703 of the detailed route's 778 violations stood there (top routes on the repaired
# RTL). The limit is 0.8 of a stretch's row, placed cells included. At 0.6 the moved cells spread
# so far that the placement's repair found 284 long wires (43 before) and setup after the tree
# fell from -42.8 to -90.1 ps. At 0.8 it found 85, setup after the tree read -70.1 ps and on the
# detailed step's global route -0.3 ps (-15.0 before), and the first global route's overflow fell
# from 3,508 to 2,702 (top routes on the repaired RTL, "Channel fill counts the placed cells").
proc move_into_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stretch [expr {5 * $dbu}]
  set fill 0.8
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Partition outlines and the spine between the columns
  set parts {}
  set part_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend parts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend part_rows [list [$box yMin] [$box yMax]]
    }
  }
  set part_rows [lsort -unique -integer -index 0 $part_rows]

  # Channel parts from the rows that no partition covers
  array set part_of {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    set below 0
    foreach span $part_rows {
      lassign $span low high
      if {$y >= $low && $y < $high} {
        set covered 1
      }
      if {$high <= $y} {
        incr below
      }
    }
    if {$covered} {
      continue
    }
    lappend part_of($below,[$box xMin],[$box xMax]) [list $y [$box yMax]]
  }
  set channels {}
  foreach key [array names part_of] {
    lassign [split $key ,] below x_low x_high
    set rows [lsort -integer -index 0 $part_of($key)]
    lappend channels [list $x_low [lindex $rows 0 0] $x_high [lindex $rows end 1] [lsort -integer [lmap row $rows {lindex $row 0}]]]
  }

  # The spine beside each partition row, which keeps its cells
  set west_edge 0
  set east_edge [$block getDieArea]
  set east_edge [$east_edge xMax]
  set middle [expr {$east_edge / 2}]
  foreach part $parts {
    lassign $part x_low y_low x_high y_high
    if {$x_high <= $middle && $x_high > $west_edge} {
      set west_edge $x_high
    }
    if {$x_low >= $middle && $x_low < $east_edge} {
      set east_edge $x_low
    }
  }

  # Count the cells that stay, by channel part, stretch and row
  set moved 0
  array set used {}
  set leaving {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$inst isFixed] && ![string match TAPCELL* [$master getName]])} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [expr {[$box xMax] - $x}]
    set height [expr {[$box yMax] - $y}]

    # Keep cells inside a channel part or in the spine beside a partition
    set inside 0
    foreach channel $channels {
      lassign $channel x_low y_low x_high y_high
      if {$x >= $x_low && $x + $width <= $x_high && $y >= $y_low && $y + $height <= $y_high} {
        set inside 1
        set row_y [expr {$y_low + (($y - $y_low) / $row_height) * $row_height}]
        set key "$x_low,$y_low,[expr {($x - $x_low) / $stretch}],$row_y"
        if {![info exists used($key)]} {
          set used($key) 0
        }
        set used($key) [expr {$used($key) + $width}]
        break
      }
    }
    if {[$inst isFixed]} {
      continue
    }
    if {!$inside && [clock_cell $inst] && $x >= $west_edge && $x + $width <= $east_edge} {
      foreach span $part_rows {
        if {$y >= [lindex $span 0] && $y + $height <= [lindex $span 1]} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      lappend leaving $inst
    }
  }

  foreach inst $leaving {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [expr {[$box xMax] - $x}]
    set height [expr {[$box yMax] - $y}]

    # Nearest channel part
    set best ""
    set best_distance ""
    foreach channel $channels {
      lassign $channel x_low y_low x_high y_high
      if {$x_high - $x_low < $width || $y_high - $y_low < $height} {
        continue
      }
      set cx [expr {min(max($x, $x_low), $x_high - $width)}]
      set cy [expr {min(max($y, $y_low), $y_high - $height)}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $channel
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best x_low y_low x_high y_high row_ys
    set cx [expr {min(max($x, $x_low), $x_high - $width)}]
    set row_order [lsort -integer -index 1 [lmap row_y $row_ys {list $row_y [expr {abs($row_y - $y)}]}]]
    set bins [expr {max(($x_high - $x_low + $stretch - 1) / $stretch, 1)}]
    set home [expr {min(($cx - $x_low) / $stretch, $bins - 1)}]

    # Next free place in the stretch, or in the neighbouring ones
    set placed 0
    for {set step 0} {$step < 2 * $bins && !$placed} {incr step} {
      set bin [expr {$step % 2 ? $home + ($step + 1) / 2 : $home - $step / 2}]
      if {$bin < 0 || $bin >= $bins} {
        continue
      }
      set bin_x [expr {$x_low + $bin * $stretch}]
      set limit [expr {min($stretch, $x_high - $bin_x) * $fill}]
      foreach row $row_order {
        set row_y [lindex $row 0]
        if {$row_y + $height > $y_high} {
          continue
        }
        set key "$x_low,$y_low,$bin,$row_y"
        if {![info exists used($key)]} {
          set used($key) 0
        }
        if {$used($key) + $width <= $limit} {
          $inst setLocation [expr {$bin_x + $used($key)}] $row_y
          set used($key) [expr {$used($key) + $width}]
          set placed 1
          break
        }
      }
    }
    if {$placed} {
      incr moved
    }
  }
  puts "channels: $moved cells moved into the channel rows, [llength $channels] channel parts"
}

# A clock tree cell, by the names that the tree builder and the trunk script give
proc clock_cell {inst} {
  if {[string match clk* [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getSigType] eq "CLOCK" || [string match clk* [$net getName]])} {
      return 1
    }
  }
  return 0
}
