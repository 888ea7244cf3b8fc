# Top power grid

source flow/top/read_views.tcl
read_db $::env(IN_DB)

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place taps in the channels
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R

# Tap the spine's rows
# tapcell put its 1,037 taps in the 112 full-width rows and none in the 2,528 spine rows, which
# are 5.6 um long, so the first routed top had 6,844 spine cells on wells with no tap. Each row
# that still has no tap gets one at its middle, within 3 um of any cell in it.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$row getSiteCount] / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SPINE_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "pdn: $added taps added in rows that tapcell left without one"
global_connect

# Build the channel rails and the straps over everything
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts to the deck's 45 nm, which pdngen's default breaks.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Space the V8 cuts, which otherwise fail the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins to the M7 straps
define_pdn_grid -name partitions -macro -cells wgu_partition -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Clear power from the spine and the M7 corridors beside it
# pdngen cannot leave a band out of a stripe, so the M7 pieces and their
# V6 and V7 cuts over the band are deleted here. The spine's own rails still
# reach M7 through M5 and the M6 straps of the row channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster wgu_partition]
set band_west [expr {[$partition getWidth] - round($::env(TOP_CORRIDOR) * $dbu)}]
set band_east [expr {[$partition getWidth] + round(($::env(TOP_SPINE) + $::env(TOP_CORRIDOR)) * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $band_west || [$box xMin] >= $band_east} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"M7" in $layers} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: $removed M7 shapes and cuts removed from the spine band"

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
