source scripts/check_common.tcl
set core_width_plan $core_width
if {![info exists ::env(CHECK_DB)]} {
  set database $build/place.odb
}

if {[catch {read_db $database} message]} {
  verdict 0 database "$database can't be read ($message)"
  finish floorplan
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# utilization and outline
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
# The outline is fixed, so the utilization follows the RTL. It must stay
# below the placement density, which the placer needs as headroom.
verdict [expr {$used >= $utilization - 0.01 && $used < $place_density}] utilization \
  [format "%.2f%% of the core (%.1f um2 of cells, %.1f um2 of macros), from %.0f%% at RTL freeze, below %.0f%%" \
    [expr {100 * $used}] $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $place_density}]]
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - $aspect) <= 0.03 * $aspect}] outline \
  [format "core %.2f x %.2f um, west to east %.3f:1, target %.1f:1" $core_width $core_height $ratio $aspect]

# fixed outline
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set want_height [expr {$core_rows * [[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
verdict [expr {abs($core_width - $core_width_plan) < 0.0005 && abs($core_height - $want_height) < 0.0005
    && abs($core_lx - $core_margin) < 0.0005 && abs($core_ly - $core_margin) < 0.0005}] outline/core \
  [format "core %.3f x %.3f um at %.3f, %.3f, fixed %.3f x %.3f um at %.3f, %.3f" \
    $core_width $core_height $core_lx $core_ly $core_width_plan $want_height $core_margin $core_margin]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs($die_width - $core_width_plan - 2 * $core_margin) < 0.0005
    && abs($die_height - $want_height - 2 * $core_margin) < 0.0005}] outline/die \
  [format "die %.3f x %.3f um (%.1f um2), fixed %.3f x %.3f um" $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {$core_width_plan + 2 * $core_margin}] [expr {$want_height + 2 * $core_margin}]]

# macros
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + [$box xMin] + [$box xMax]}]
    incr count 2
  }
  set box [$inst getBBox]
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set planned {}
set planned_of {}
foreach {wrapper edge facing x y} $macro_plan {
  set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "(^|\[./\])${wrapper}(\[./\]|$)"]
  if {[llength $found] != 1} {
    verdict 0 macro/$wrapper "matches [llength $found] macros"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  lappend planned $inst
  lappend planned_of $wrapper $inst
  set box [$inst getBBox]
  set low [expr {[$box yMin] / $dbu}]
  set high [expr {[$box yMax] / $dbu}]

  # flush within one M4 pitch, inside the core
  set gap [expr {$edge eq "north" ? $core_uy - $high : $low - $core_ly}]
  verdict [expr {$gap >= -1e-6 && $gap <= 0.048 + 1e-6 && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}] \
    macro/$wrapper/edge [format "%.3f um from the %s core edge" $gap $edge]

  set place_x [expr {[$box xMin] / $dbu}]
  set place_y [expr {[$box yMin] / $dbu}]
  verdict [expr {abs($place_x - $x) < 0.0005 && abs($place_y - $y) < 0.0005}] macro/$wrapper/place \
    [format "lower-left corner at %.3f, %.3f um, planned %.3f, %.3f" $place_x $place_y $x $y]

  set side [pin_side $inst]
  verdict [expr {$side eq $facing}] macro/$wrapper/pins "pins face $side ([$inst getOrient]), planned $facing"

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict 0 macro/$wrapper/halo "no halo"
    continue
  }
  set widths [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  set thin [lsearch -all -inline -not -exact [lmap width $widths {expr {$width >= round($macro_halo * $dbu)}}] 1]
  set keep_out [odb::Rect]
  set left [expr {[$box xMin] - round($macro_halo * $dbu) + 1}]
  set bottom [expr {[$box yMin] - round($macro_halo * $dbu) + 1}]
  set right [expr {[$box xMax] + round($macro_halo * $dbu) - 1}]
  set top [expr {[$box yMax] + round($macro_halo * $dbu) - 1}]
  set intruders 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      incr intruders
    }
  }
  foreach cell $cells {
    set area [$cell getBBox]
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      incr intruders
    }
  }
  verdict [expr {[llength $thin] == 0 && $intruders == 0}] macro/$wrapper/halo \
    [format "halo %s um, %d rows or cells inside %.2f um" [lmap width $widths {expr {$width / $dbu}}] $intruders $macro_halo]
}
verdict [expr {[llength $planned] == [llength $macros]}] macros "[llength $planned] of [llength $macros] macros in the plan"

# supply stacks over the macros
# Only the macro grid places M7 to M8 vias over a macro, because the core grid
# stops below M8 at the halo. Each supply pin row reaches them along M5.
set stack_layer [[ord::get_db_tech] findLayer [lindex $supply_layers 0]]
set stacks {}
foreach net {VDD VSS} {
  dict set stacks $net {}
  set found [$block findNet $net]
  if {$found eq "NULL"} continue
  foreach swire [$found getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[$via getTopLayer] ne $stack_layer || [[$via getBottomLayer] getRoutingLevel] != [$stack_layer getRoutingLevel] - 1} continue
      dict lappend stacks $net [$shape getViaXY]
    }
  }
}

foreach {wrapper inst} $planned_of {
  set box [$inst getBBox]
  set rows {VDD {} VSS {}}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      dict lappend rows [[$iterm getNet] getName] [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
    }
  }
  foreach net {VDD VSS} {
    set heights {}
    foreach point [dict get $stacks $net] {
      lassign $point x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        lappend heights $y
      }
    }
    set pins [dict get $rows $net]
    if {[llength $pins] == 0 || [llength $heights] == 0} {
      verdict 0 supply/$wrapper/$net "[llength $pins] pin rows, [llength [lsort -unique $heights]] stack rows"
      continue
    }
    set worst -1
    foreach pin $pins {
      set nearest [tcl::mathfunc::min {*}[lmap height $heights {expr {abs($pin - $height)}}]]
      if {$nearest > $worst} {
        set worst $nearest
        set worst_pin $pin
      }
    }
    verdict [expr {$worst / $dbu <= $stack_reach + 1e-6}] supply/$wrapper/$net \
      [format "pin row at y %.3f um is %.2f um of M5 from a stack (%d pin rows, stacks at %d heights), limit %.1f um" \
        [expr {$worst_pin / $dbu}] [expr {$worst / $dbu}] [llength $pins] [llength [lsort -unique $heights]] $stack_reach]
  }
}

# pins
set misplaced {}
set unplanned {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule {}
  foreach {patterns side from to} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $side $from $to]
        break
      }
    }
    if {$rule ne ""} break
  }
  if {$rule eq ""} {
    lappend unplanned $name
    continue
  }
  lassign $rule side from to
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $side {
      west { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {($y - [$core yMin]) / ([$core yMax] - [$core yMin])}] }
      east { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {($y - [$core yMin]) / ([$core yMax] - [$core yMin])}] }
      north { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {($x - [$core xMin]) / ([$core xMax] - [$core xMin])}] }
      south { set on [expr {[$box yMin] == [$die yMin]}]; set along [expr {($x - [$core xMin]) / ([$core xMax] - [$core xMin])}] }
    }
    incr checked
    if {!$on || $along < $from - 0.005 || $along > $to + 0.005} {
      lappend misplaced $name
    }
  }
}
verdict [expr {$checked > 0 && [llength $misplaced] == 0}] pins/sides \
  "$checked pins checked, [llength $misplaced] off their side or span[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
verdict [expr {[llength $unplanned] == 0}] pins/plan \
  "[llength $unplanned] ports outside the pin plan[expr {[llength $unplanned] ? ": [lrange $unplanned 0 9]" : ""}]"

# routing and supply layers
set tech [ord::get_db_tech]
set top_signal [lindex $signal_layers 1]
set low_signal [lindex $signal_layers 0]
set routing_min [$block getMinRoutingLayer]
set routing_max [$block getMaxRoutingLayer]
set min_name [expr {$routing_min > 0 ? [[$tech findRoutingLayer $routing_min] getName] : "unset"}]
set max_name [expr {$routing_max > 0 ? [[$tech findRoutingLayer $routing_max] getName] : "unset"}]
verdict [expr {$max_name eq $top_signal && $min_name eq $low_signal}] layers/signal \
  "signals route on $min_name to $max_name, planned $low_signal to $top_signal"

set intruders {}
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$power} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach layer $supply_layers {
        if {[$wire getLength] > 0 && [llength [lsearch -all [lmap shape [$wire getShapes] {[[$shape getTechLayer] getName]}] $layer]]} {
          lappend intruders [$net getName]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] in $supply_layers} {
            lappend intruders [$net getName]
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {!$power && ![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
        lappend intruders [$net getName]
      }
    }
  }
}
verdict [expr {[llength $intruders] == 0}] layers/supply \
  "[llength [lsort -unique $intruders]] signal nets on [join $supply_layers { or }]"

set pinned {}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  set layers {}
  if {$found ne "NULL"} {
    foreach bterm [$found getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  verdict [expr {[lsort -unique $layers] eq [lindex $supply_layers end]}] layers/$net \
    "block pins on [expr {[llength $layers] ? [lsort -unique $layers] : "no layer"}]"
}

# supply strap spacing
# The limit is the technology LEF's spacing beside a strap of 1 um or more over
# a long parallel run. It is looked up one database unit above 1 um, because the
# database rounds the table's 0.99975 um row to 1 um and matches only wider
# straps. Every pair whose edges face each other is held to it, however short
# the run, because the DRC deck measures these rules by projection.
set wide_width 1.0
foreach layer_name $supply_layers {
  set layer [$tech findLayer $layer_name]
  set straps {}
  foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} continue
    foreach swire [$found getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach bterm [$found getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  set straps [lsort -unique $straps]
  if {$layer eq "NULL" || ![$layer hasV55SpacingRules]} {
    verdict 0 spacing/$layer_name "no spacing table for $layer_name in the technology LEF"
    continue
  }
  set wide [expr {round($wide_width * $dbu)}]
  set limit [expr {[$layer findV55Spacing [expr {$wide + 1}] [expr {round(($core_width + $core_height) * $dbu)}]] / $dbu}]

  set under 0
  set smallest ""
  for {set i 0} {$i < [llength $straps]} {incr i} {
    lassign [lindex $straps $i] net lx ly ux uy
    for {set j [expr {$i + 1}]} {$j < [llength $straps]} {incr j} {
      lassign [lindex $straps $j] other_net other_lx other_ly other_ux other_uy
      if {min($ux - $lx, $uy - $ly) < $wide && min($other_ux - $other_lx, $other_uy - $other_ly) < $wide} continue
      set x_run [expr {min($ux, $other_ux) - max($lx, $other_lx)}]
      set y_run [expr {min($uy, $other_uy) - max($ly, $other_ly)}]
      if {$x_run > 0 && $y_run > 0} {
        if {$net eq $other_net} continue
        set gap 0
      } elseif {$x_run > 0} {
        set gap [expr {-$y_run}]
      } elseif {$y_run > 0} {
        set gap [expr {-$x_run}]
      } else {
        continue
      }
      if {$gap == 0 && $net eq $other_net} continue
      if {$gap / $dbu < $limit - 1e-6} {
        incr under
      }
      if {$smallest eq "" || $gap < [lindex $smallest 0]} {
        set x [expr {(max($lx, $other_lx) + min($ux, $other_ux)) / 2.0 / $dbu}]
        set y [expr {(max($ly, $other_ly) + min($uy, $other_uy)) / 2.0 / $dbu}]
        set smallest [list $gap $net $other_net $x $y]
      }
    }
  }
  if {$smallest eq ""} {
    verdict 0 spacing/$layer_name "no supply straps of $wide_width um or more on $layer_name"
    continue
  }
  lassign $smallest gap net other_net x y
  verdict [expr {$under == 0}] spacing/$layer_name \
    [format "smallest spacing %.3f um between %s and %s at x %.3f y %.3f um, %d spacings beside a strap of %.1f um or more under the technology LEF's %.3f um" \
      [expr {$gap / $dbu}] $net $other_net $x $y $under $wide_width $limit]
}

# scan chains
# Each chain is followed from its scan_in port through buffers and the lockup
# latch to the next scan input, until it reaches a scan_out port.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match {BUF*} $master] || ([string match DLL* $master] && $pin eq "D")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $master] && ![string match *_sync.stage* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $plain_flops] == 0}] scan/swap \
  "$scan_flops scan flip-flops, [llength $plain_flops] plain ones outside the synchronizers"

set lengths {}
set on_chains 0
if {![info exists scan_chains]} {
  set scan_chains 16
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 scan/chain$chain "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set problem ""
  while {$length <= [llength $cells]} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after $length flip-flops"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    incr length
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "chain ends unconnected at [$item getName]"
      break
    }
  }
  if {$problem eq "" && $end ne "scan_out\[$chain\]"} {
    set problem "ends at [expr {$end eq "" ? "nothing" : $end}]"
  }
  verdict [expr {$problem eq ""}] scan/chain$chain \
    [expr {$problem eq "" ? "$length flip-flops to $end" : $problem}]
  lappend lengths $length
  incr on_chains $length
}
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1 && $on_chains == $scan_flops}] scan/balance \
    "$on_chains of $scan_flops scan flip-flops on $scan_chains chains, lengths differ by $spread"
}

finish floorplan
