source flow/config.tcl

read_db $build/grt.odb
source $platform/liberty_suppressions.tcl
foreach lib [concat $liberty $repair_liberty $macro_liberty] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

proc guide_length {nets} {
  set total 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set total [expr {$total + abs([$box dx] - [$box dy])}]
    }
  }
  return [expr {$total / 1000.0}]
}

# clock nets routed alone
# The congestion iterations of the full global route send clock nets that
# cross the labeler on detours of up to three times their span, and the
# detailed router follows the guides (run clock-route-1). The clock nets are
# routed again with the signal nets set aside, and only their guides change.
set block [ord::get_db_block]
set clock_nets {}
set signal_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  } else {
    lappend signal_nets $net
  }
}
set clock_before [guide_length $clock_nets]
set signal_before [guide_length $signal_nets]

# The trunk, the clock nets with a non-default rule, is routed first and
# alone on the top two clock layers, where the tree stage estimated it.
set trunk_nets {}
set branch_nets {}
foreach net $clock_nets {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  } else {
    lappend branch_nets $net
  }
}
set tech [ord::get_db_tech]
set top [$tech findLayer [lindex $clock_layers end]]
set trunk_layers [list [[$tech findRoutingLayer [expr {[$top getRoutingLevel] - 1}]] getName] [$top getName]]
foreach net $signal_nets {
  $net setSpecial
}
if {[llength $trunk_nets]} {
  foreach net $branch_nets {
    $net setSpecial
  }
  set_routing_layers -clock [join $trunk_layers -]
  global_route -congestion_iterations 10 -allow_congestion -verbose
  foreach net $branch_nets {
    $net clearSpecial
  }
  foreach net $trunk_nets {
    $net setSpecial
  }
  set_routing_layers -clock [join $clock_layers -]
}
global_route -congestion_iterations 10 -allow_congestion -verbose
foreach net [concat $signal_nets $trunk_nets] {
  $net clearSpecial
}

set clock_after [guide_length $clock_nets]
set signal_after [guide_length $signal_nets]
set stream [open $reports/clock_guides.txt w]
puts $stream [format "clock nets %d, guides %.1f um before, %.1f um after" \
  [llength $clock_nets] $clock_before $clock_after]
puts $stream [format "signal nets %d, guides %.1f um before, %.1f um after" \
  [llength $signal_nets] $signal_before $signal_after]
close $stream
if {$signal_after != $signal_before || $clock_after <= 0} {
  error "clock guides: signal guides changed or clock guides missing"
}

write_db $build/grt.odb
