# Top pins

read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster wgu_partition]
set spine_west [expr {double([$partition getWidth]) / $dbu}]
set spine_east [expr {$spine_west + $::env(TOP_SPINE)}]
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

# Split every stream evenly across the spine
# The south channel is horizontal, so each side's M4 and M6 tracks carry
# only the pins on that side.
set west {}
set east {}
foreach stream {act grad mask drain} {
  set names [ports_like "^${stream}_t"]
  set half [expr {([llength $names] + 1) / 2}]
  lappend west {*}[lrange $names 0 [expr {$half - 1}]]
  lappend east {*}[lrange $names $half end]
}
set_io_pin_constraint -pin_names $west -region bottom:[expr {$spine_west - $reach}]-$spine_west
set_io_pin_constraint -pin_names $east -region bottom:$spine_east-[expr {$spine_east + $reach}]
puts "pins: [llength $west] stream pins west and [llength $east] east of the spine"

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
set_io_pin_constraint -pin_names $west_test \
  -region bottom:[expr {$spine_west - 2 * $reach}]-[expr {$spine_west - $reach - 2}]
set_io_pin_constraint -pin_names $east_test \
  -region bottom:[expr {$spine_east + $reach + 2}]-[expr {$spine_east + 2 * $reach}]

# Put the ring, clk and scan_en on the west edge at the channel between rows 1 and 2
# scan_en reaches every partition, whose own scan_en tree takes 460 ps of the
# cycle, so it enters halfway up the unit. From the south edge the trip to
# row 3 was 50 ps too long.
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set middle_south [expr {2 * ($partition_height + $::env(TOP_CHANNEL))}]
set middle_north [expr {$middle_south + $::env(TOP_CHANNEL)}]
set west_edge [concat [ports_like {^ring_}] [ports_like {^clk$}] [ports_like {^scan_en$}]]
set_io_pin_constraint -pin_names $west_edge -region left:$middle_south-$middle_north
puts "pins: [llength $west_edge] ring, clock and scan enable pins on the west edge"

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0

write_db $::env(OUT_DB)
