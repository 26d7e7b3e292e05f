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

# core size from the synthesized area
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
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The height is a whole number of rows, in steps of eight, so that the north
# edge falls on the M4 track grid and the macros flush with it keep their pins
# on track. The width takes up the rest of the area, in steps of 0.432 um
# that hold whole sites and whole M5 tracks.
set site_width 0.054
set row_height 0.27
set rows [expr {8 * round(sqrt($core_area / $aspect) / $row_height / 8)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {0.432 * round($core_area / $core_height / 0.432)}]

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
foreach {wrapper edge facing} $macro_plan {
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

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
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

# The pair centres follow the data flow from west to east: the label tables
# sit at the west edge under the labeler, the ring banks between the labeler
# and the engines. With the table pair west of centre, the wires from the loop
# channel to the labeler crossed the west macro on M6 alone and overflowed
# there (run 2026-12-24-grt-2), so the west macro is flush with the core edge
# and the loop channel is 360 tracks of M5 wide. The ring pair stood at 45% of
# the width once, inside the labeler, where the banks left the labeler's
# crossing wires only M6 at the north and south edges, and global route on the
# placement overflowed 1,717 times beside them. At 68%, where the labeler
# ends, it overflowed twice (runs place-14 and place-16). On a narrow core the
# ring pair moves east, so that at least 10 um stays between the south label
# table and ring bank, rows and halos included.
set loop_channel 17.28
set ring_channel 12.96
set ring_share 0.68
set table_width [lindex [macro_size [dict get $macro_of u_ltab_mem1]] 0]
set bank_width [lindex [macro_size [dict get $macro_of u_ring_bank2]] 0]
set loop_centre [expr {$core_lx + $table_width + $loop_channel / 2}]
set ring_centre [expr {max($core_lx + $ring_share * $core_width,
  $loop_centre + $loop_channel / 2 + $table_width + 10.0 + $bank_width + $ring_channel / 2)}]

foreach {wrapper edge facing} $macro_plan {
  set inst [dict get $macro_of $wrapper]
  lassign [macro_size $inst] width height
  set orient [expr {[master_pin_side [$inst getMaster]] eq $facing ? "R0" : "MY"}]

  switch -glob $wrapper {
    u_lbuf_mem { set x $core_lx }
    u_cmap_mem { set x [expr {$core_ux - $width}] }
    u_ltab_mem* { set x [expr {$facing eq "east" ? $loop_centre - $loop_channel / 2 - $width : $loop_centre + $loop_channel / 2}] }
    u_ring_bank* { set x [expr {$facing eq "east" ? $ring_centre - $ring_channel / 2 - $width : $ring_centre + $ring_channel / 2}] }
  }

  # Macros keep their origin on the 48 nm M4 grid, so one whose height is off
  # that grid sits a few nanometres below the north edge.
  if {$edge eq "north"} {
    set y [expr {0.048 * floor(($core_uy - $height) / 0.048 + 1e-6)}]
  } else {
    set y $core_ly
  }
  set x [expr {$site_width * round($x / $site_width)}]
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
