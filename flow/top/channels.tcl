# Channel helpers

# Move cells that stand over a partition into the nearest row channel
# Repair puts new buffers on the straight line between pins, often over a
# partition, and the detailed placer searches only a small window. The
# feeds of the row copies run in the M7 corridors beside the spine, so their
# repeaters go up or down into a row channel: moved sideways, 3,428 of them
# piled up along the spine's edges and legalisation did not finish.
# Set on the channel's first row, 3,922 moved cells overlapped there, and the
# detailed placer ran for over 25 minutes. Each moved cell now takes the next
# free place in a 5 um stretch of the channel, row after row inward from the
# partition's edge, so the placer starts from nearly legal positions.
proc move_into_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stretch [expr {5 * $dbu}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # The far side of the channel below and above each partition
  set floors {}
  set ceilings {}
  foreach part $boxes {
    lassign $part x_low y_low x_high y_high
    set floor [$core yMin]
    set ceiling [$core yMax]
    foreach other $boxes {
      lassign $other u_low v_low u_high v_high
      if {$u_high <= $x_low || $u_low >= $x_high} {
        continue
      }
      if {$v_high <= $y_low && $v_high > $floor} {
        set floor $v_high
      }
      if {$v_low >= $y_high && $v_low < $ceiling} {
        set ceiling $v_low
      }
    }
    lappend floors $floor
    lappend ceilings $ceiling
  }

  set moved 0
  array set used {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach part $boxes floor $floors ceiling $ceilings {
      lassign $part x_low y_low x_high y_high
      if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
        continue
      }
      set x [$box xMin]
      set y [$box yMin]
      if {$x < [$core xMin] || $x + $width > [$core xMax]} {
        break
      }
      # Below or above, whichever is nearer and has a channel
      set down [expr {$y + $height - $y_low}]
      set up [expr {$y_high - $y}]
      if {$y_low - $floor >= $height && ($down <= $up || $ceiling - $y_high < $height)} {
        set edge $y_low
        set step [expr {-$row_height}]
        set rows [expr {($y_low - $floor) / $row_height}]
      } elseif {$ceiling - $y_high >= $height} {
        set edge $y_high
        set step $row_height
        set rows [expr {($ceiling - $y_high) / $row_height}]
      } else {
        break
      }
      # The next free place in this stretch of the channel
      set key "$edge,[expr {$x / $stretch}]"
      if {![info exists used($key)]} {
        set used($key) 0
      }
      set slots [expr {max($rows - $height / $row_height + 1, 1)}]
      set row [expr {($used($key) / $stretch) % $slots}]
      set used($key) [expr {$used($key) + $width}]
      set new_y [expr {$step < 0 ? $edge - $height - $row * $row_height : $edge + $row * $row_height}]
      $inst setLocation $x $new_y
      incr moved
      break
    }
  }
  puts "channels: $moved cells moved off the partitions"
}
