# Router marker mend on the routed database

source flow/backend/open.tcl
source flow/backend/detail_route.tcl
set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports/mend
file mkdir $report_dir

# Read the nets of the markers that the last detailed route left
proc marker_nets {path} {
  if {![file exists $path]} {
    error "mend: no router report $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set ::report_markers [regexp -all -line {^\s*violation type} $text]
  set nets [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        set name [string map {\\ {}} [string range $source 4 end]]
        if {$name ni {VDD VSS}} {
          dict set nets $name 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# Unroute the marked nets and route them again, a few rounds at most
# The router keeps each net's guides, so a net without its wire is routed afresh inside them.
set nets [marker_nets $::env(MARKER_REPORT)]
set markers $::report_markers
puts "mend: $markers router markers on [llength $nets] signal nets in $::env(MARKER_REPORT)"
set round 0
while {$markers && [llength $nets] && $round < $::env(MEND_ROUNDS)} {
  incr round
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "mend: net $name of a marker is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "mend: round $round, [llength $nets] nets unrouted: [join [lrange $nets 0 9] {, }]"
  set markers [route_in_detail $report_dir]
  puts "mend: round $round left $markers router markers"
  if {$markers == 0} {
    break
  }
  set nets [marker_nets $report_dir/drc.rpt]
}
report_stage mend [list router_markers $markers rounds $round]

write_db $::env(OUT_DB)
