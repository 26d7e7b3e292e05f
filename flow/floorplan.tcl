source flow/config.tcl

# libraries and netlist
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lef] {
  read_lef $lef
}
source $platform/liberty_suppressions.tcl
foreach lib [concat $liberty $macro_liberty] {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, for the record
# Flip-flops are counted at the size of their scan twin, which replaces them
# in placement.
set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_[lindex $flavours 0]]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_[lindex $flavours 0]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $plain_flop} {
    set master $scan_flop
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# fixed outline
set row_height 0.27
set rows $core_rows
set core_height [expr {$rows * $row_height}]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# macros, found by wrapper instance
set macro_of {}
foreach {wrapper edge facing x y} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro plan: $wrapper matches [llength $found] macros"
  }
  dict set macro_of $wrapper [lindex $found 0]
}
set macro_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
if {$macro_count != [dict size $macro_of]} {
  error "macro plan: the netlist holds $macro_count macros, the plan [dict size $macro_of]"
}

proc master_pin_side {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + [$box xMin] + [$box xMax]}]
        incr count 2
      }
    }
  }
  return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}

foreach {wrapper edge facing x y} $macro_plan {
  set inst [dict get $macro_of $wrapper]
  set orient [expr {[master_pin_side [$inst getMaster]] eq $facing ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  $inst setHalo $halo $halo $halo $halo 0
}

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source flow/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# record
set stream [open $reports/floorplan.txt w]
puts $stream [format "die        %.3f x %.3f um" [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]]
puts $stream [format "core       %.3f x %.3f um, %d rows, aspect %.3f" $core_width $core_height $rows [expr {$core_width / $core_height}]]
puts $stream [format "cells      %.1f um2" $cell_area]
puts $stream [format "macros     %.1f um2" $macro_area]
puts $stream [format "utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
dict for {wrapper inst} $macro_of {
  set box [$inst getBBox]
  puts $stream [format "%-32s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $stream
puts [exec cat $reports/floorplan.txt]

write_db $build/floorplan.odb
