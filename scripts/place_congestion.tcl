source flow/config.tcl

# A global route of the placed database, to judge a floorplan or placement
# before the tree is built. The clock nets and nets of more than 300 pins are
# set aside, since the tree will buffer them.
set database $build/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]

set set_aside 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ([$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 300)} {
    $net setSpecial
    incr set_aside
  }
}
puts "nets set aside: $set_aside"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion $reports/place_congestion.rpt
file delete $congestion
global_route -congestion_iterations 10 -allow_congestion -verbose -congestion_report_file $congestion

# overflow by 20 um tile
# The router writes no report when nothing overflows, and the script then
# stops rather than print a zero that it did not read.
if {![file exists $congestion]} {
  error "no congestion report"
}
set stream [open $congestion]
set text [read $stream]
close $stream
array set overflow {}
set total 0
set entries [regexp -all -inline {violation type: (\w+) congestion\n\s*srcs:[^\n]*\n\s*comment:[^\n]*overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\)} $text]
set listed [regexp -all {violation type:} $text]
if {[llength $entries] != 5 * $listed} {
  error "congestion report: [expr {[llength $entries] / 5}] of $listed entries parsed"
}
foreach {- direction amount x y} $entries {
  set key [string index $direction 0],[expr {int($x / 20)}],[expr {int($y / 20)}]
  set overflow($key) [expr {[info exists overflow($key)] ? $overflow($key) + $amount : $amount}]
  incr total $amount
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set columns [expr {int(ceil(double([$core xMax]) / $dbu / 20))}]
set rows [expr {int(ceil(double([$core yMax]) / $dbu / 20))}]
foreach direction {H V} {
  set line [format "%s y\\x" $direction]
  for {set column 0} {$column < $columns} {incr column} {
    append line [format " %5d" [expr {$column * 20}]]
  }
  puts $line
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%5d" [expr {$row * 20}]]
    for {set column 0} {$column < $columns} {incr column} {
      set key $direction,$column,$row
      append line [format " %5d" [expr {[info exists overflow($key)] ? $overflow($key) : 0}]]
    }
    puts $line
  }
}
puts "overflow: $total"
