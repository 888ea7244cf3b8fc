# Channel helpers

# Move cells that stand over a partition to the nearest channel edge
# Repair puts new buffers on the straight line between pins, often over a
# partition, and the detailed placer searches only a small window.
proc move_into_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach part $boxes {
      lassign $part x_low y_low x_high y_high
      if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
        continue
      }
      set x [$box xMin]
      set y [$box yMin]
      set choices [list \
        [list [expr {$x_low - $width}] $y [expr {$x + $width - $x_low}]] \
        [list $x_high $y [expr {$x_high - $x}]] \
        [list $x [expr {$y_low - $height}] [expr {$y + $height - $y_low}]] \
        [list $x $y_high [expr {$y_high - $y}]]]
      set best {}
      foreach choice $choices {
        lassign $choice new_x new_y cost
        if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
          continue
        }
        if {$best eq "" || $cost < [lindex $best 2]} {
          set best $choice
        }
      }
      if {$best ne ""} {
        $inst setLocation [lindex $best 0] [lindex $best 1]
        incr moved
      }
      break
    }
  }
  puts "channels: $moved cells moved off the partitions"
}
