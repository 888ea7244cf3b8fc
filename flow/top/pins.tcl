# Top pins

read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine and the channel between rows 1 and 2 from the placed partitions
set spine_west 0
set spine_east 1e9
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wgu_partition"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
    set spine_west [expr {max($spine_west, [$box xMax] / double($dbu))}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin] / double($dbu))}]
  }
  lappend row_bottoms [expr {[$box yMin] / double($dbu)}]
  lappend row_tops [expr {[$box yMax] / double($dbu)}]
}
set row_bottoms [lsort -real -unique $row_bottoms]
set row_tops [lsort -real -unique $row_tops]
set zone $::env(TOP_CROSSING_ZONE)
set reach $::env(TOP_STREAM_REACH)

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Put each stream on the side where its logic forks
# The activation's lower half (bits 0 to 127) forks in the south channel and its upper half rises
# over row 0 west and forks in channel A, so the lower half's data pins stand east of the spine
# and the upper half's, with the stream's control, west of it. Each half's skid and framer slices
# then sit under their own pins. With all 256 data pins west, the skid, framer and south copies
# of the whole stream shared the south channel's west part, whose worst cut carried 419 nets on
# 302 tracks. The mask stream rises west and the gradient east to the channel between rows 1
# and 2, where each forks, and the drain comes down the east column. The pins keep out of the
# crossing zone beside the spine.
set act_low {}
set act_rest {}
foreach name [ports_like {^act_t}] {
  if {[regexp {^act_tdata\[(\d+)\]$} $name -> bit] && $bit < 128} {
    lappend act_low $name
  } else {
    lappend act_rest $name
  }
}
# The mask pins take the outer part of the west span. Beside the crossing zone the south channel
# already holds the west column's activation copies, which the fork feeds from the east, and
# with the mask's skid and framer there as well its 20 um next to the zone were 66% full.
set mask [ports_like {^mask_t}]
set east [concat $act_low [ports_like {^grad_t}] [ports_like {^drain_t}]]
set west_low [expr {$spine_west - $zone - $reach}]
set west_high [expr {$spine_west - $zone}]
set mask_high [expr {$west_low + $::env(TOP_MASK_REACH)}]
set east_low [expr {$spine_east + $zone}]
set east_high [expr {$spine_east + $zone + $reach}]
set_io_pin_constraint -pin_names $mask -region bottom:$west_low-$mask_high
set_io_pin_constraint -pin_names $act_rest -region bottom:$mask_high-$west_high
set_io_pin_constraint -pin_names $east -region bottom:$east_low-$east_high
puts "pins: [expr {[llength $act_rest] + [llength $mask]}] stream pins west and [llength $east] east of the spine"

# Put scan and reset outboard of the streams
# Chain 4p+c belongs to partition p, so the chains of the west column
# (even p) go west and the rest east. The top's own chains go east.
set west_test {}
set east_test [ports_like {^rst_n$}]
foreach bus {scan_in scan_out} {
  foreach name [ports_like "^${bus}\\\["] {
    regexp {\[(\d+)\]} $name -> chain
    if {$chain < 32 && ($chain / 4) % 2 == 0} {
      lappend west_test $name
    } else {
      lappend east_test $name
    }
  }
}
set_io_pin_constraint -pin_names $west_test -region bottom:[expr {$west_low - $reach}]-[expr {$west_low - 2}]
set_io_pin_constraint -pin_names $east_test -region bottom:[expr {$east_high + 2}]-[expr {$east_high + $reach}]

# Put the ring, clk and scan_en on the west edge at the channel between rows 1 and 2
# scan_en reaches every partition, whose own scan_en tree takes 460 ps of the
# cycle, so it enters halfway up the unit. From the south edge the trip to
# row 3 was 50 ps too long.
set middle_south [lindex $row_tops 1]
set middle_north [lindex $row_bottoms 2]
set west_edge [concat [ports_like {^ring_}] [ports_like {^clk$}] [ports_like {^scan_en$}]]
set_io_pin_constraint -pin_names $west_edge -region left:$middle_south-$middle_north
puts "pins: [llength $west_edge] ring, clock and scan enable pins on the west edge"

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0

write_db $::env(OUT_DB)
