source scripts/check_common.tcl

# Each corner is timed in an openroad run of its own, because a session with
# several corners mixes their clock latencies.
if {![info exists ::env(CHECK_CORNER)]} {
  file delete {*}[glob -nocomplain $reports/clock_arrivals_*.tsv]
  set lines {}
  foreach corner $check_corners {
    set status [catch {exec env CHECK_CORNER=$corner [info nameofexecutable] -no_init -exit -threads $threads [info script] 2>@1} output]
    set found [regexp -all -inline -line {^(?:PASS|FAIL|INFO) .*$} $output]
    lappend lines {*}$found
    if {$status && ![llength [lsearch -all -regexp $found {^FAIL}]]} {
      lappend lines "FAIL $corner/run: the run stopped without a verdict ([lindex [split [string trim $output] \n] end])"
    }
  }
  finish clock
}

set corner $::env(CHECK_CORNER)
proc verdict {good name detail} {
  global corner
  puts "[expr {$good ? "PASS" : "FAIL"}] $corner/$name: $detail"
}

if {[catch {read_db $database} message]} {
  verdict 0 database "$database can't be read ($message)"
  exit 1
}
read_corner $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics
set block [ord::get_db_block]
set parasitics [read_parasitics check_$corner]
if {$parasitics eq ""} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on $clock_wire_layer"

  # Clock nets with a non-default rule are the trunk, which global route keeps
  # on the top two clock layers, so they are estimated on those.
  set trunk {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      lappend trunk $net
    }
  }
  if {[llength $trunk]} {
    set tech [ord::get_db_tech]
    set top [$tech findLayer [lindex $clock_layers end]]
    set trunk_layers [list [[$tech findRoutingLayer [expr {[$top getRoutingLevel] - 1}]] getName] [$top getName]]
    set_wire_rc -clock -layers $trunk_layers
    foreach net $trunk {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
    set_wire_rc -clock -layer $clock_wire_layer
    sta::delays_invalid
    append parasitics ", [llength $trunk] trunk nets on [join $trunk_layers { and }]"
  }
}
puts "INFO $corner/parasitics: $parasitics"

# scheduled macro pins
set scheduled {}
foreach {group offset pins reason} $clock_schedule {
  foreach {wrapper pin} $pins {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}(\[./\]|$)" [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
    if {[llength $found] != 1} {
      verdict 0 schedule/$group "$wrapper matches [llength $found] macros"
      continue
    }
    lappend scheduled [list $group $offset [lindex $found 0]/$pin]
  }
  if {$corner eq [lindex $check_corners 0]} {
    verdict [expr {abs($offset) <= $schedule_limit}] schedule/$group/value \
      [format "listed %.0f ps, at most %.0f" $offset $schedule_limit]
  }
}
set skip [lmap entry $scheduled {lindex $entry 2}]

# registers of each clock, outside the schedule
proc arrivals {clock} {
  global skip
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {$name in $skip} continue
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      dict set times $name $time
    }
  }
  return $times
}

foreach clock {core_clk reg_clk} {
  set times [arrivals $clock]
  if {![dict size $times]} {
    verdict 0 $clock "no register has a clock arrival"
    continue
  }
  set values [dict values $times]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set extremes($clock) [list $earliest $latest]
  set late_pin [lindex [dict keys $times] [lsearch -exact $values $latest]]
  set early_pin [lindex [dict keys $times] [lsearch -exact $values $earliest]]
  if {$clock eq "core_clk"} {
    verdict [expr {$latest <= $insertion_limit}] $clock/insertion \
      [format "%.1f ps at %s, at most %.0f (mean %.1f ps over %d registers)" $latest $late_pin \
        $insertion_limit $mean($clock) [llength $values]]
  }
  verdict [expr {$latest - $earliest <= $skew_limit}] $clock/skew \
    [format "%.1f ps from %s to %s, at most %.0f" [expr {$latest - $earliest}] $early_pin $late_pin $skew_limit]
}

# schedule against the listed values
foreach {group offset pins reason} $clock_schedule {
  set worst {}
  foreach entry $scheduled {
    lassign $entry name listed pin
    if {$name ne $group} continue
    set time [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $time] || ![info exists mean(core_clk)]} {
      set worst [list inf $pin "no clock arrival"]
      break
    }
    set built [expr {$time - $mean(core_clk)}]
    set error [expr {abs($built - $listed)}]
    if {$worst eq "" || $error > [lindex $worst 0]} {
      set worst [list $error $pin [format "built %.1f ps" $built]]
    }
  }
  if {$worst eq ""} continue
  lassign $worst error pin detail
  set detail "$detail at $pin, listed [format %.0f $offset] ps, within [format %.0f $schedule_tolerance]"
  if {$corner in $schedule_corners} {
    verdict [expr {$error <= $schedule_tolerance}] schedule/$group $detail
  } else {
    puts "INFO $corner/schedule/$group: $detail"
  }
}

# arrivals for the hand-off tables
set stream [open $reports/clock_arrivals_$corner.tsv w]
puts $stream [join {kind name listed_ps pin arrival_ps offset_ps} \t]
foreach clock [array names mean] {
  lassign $extremes($clock) earliest latest
  puts $stream [join [list mean $clock {} {} [format %.1f $mean($clock)] {}] \t]
  puts $stream [join [list earliest $clock {} {} [format %.1f $earliest] {}] \t]
  puts $stream [join [list latest $clock {} {} [format %.1f $latest] {}] \t]
}
foreach entry $scheduled {
  lassign $entry group listed pin
  set time [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $time] || ![info exists mean(core_clk)]} {
    puts $stream [join [list scheduled $group $listed $pin none none] \t]
    continue
  }
  puts $stream [join [list scheduled $group $listed $pin [format %.1f $time] [format %.1f [expr {$time - $mean(core_clk)}]]] \t]
}
close $stream
