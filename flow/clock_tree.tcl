# The clock trees are built here rather than by clock_tree_synthesis. The
# builder put up to seven levels of buffers and four delay buffers on the
# ungated registers to balance them against its gated branches (599 ps of
# insertion and 206 ps of skew at SS, run route-6). Here every register sits
# the same number of cells below the root: a clock gate takes the place of one
# tree buffer, at the level that its own fanout needs. Sinks are grouped by
# cutting their set in two along the longer side of its box until a group fits
# one driver, and each driver is placed at the centre of its group.

proc tree_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc tree_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [tree_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc tree_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

# An upper level can be tiles instead: the loads' box is cut in two along its
# longer side, at its middle, a given number of times, so that each driver
# sits at the centre of a tile of equal size and the wires from the level
# above are of equal length. Cut by count, the labeler's dense registers took
# three of the four branches below the top, and the fourth ran 106 um to the
# engines and arrived about 60 ps after the others (run cts-7). Returns each
# tile's points and centre, empty tiles left out.
proc tree_tiles {points box cuts} {
  lassign $box x_min y_min x_max y_max
  if {![llength $points]} {
    return {}
  }
  if {$cuts == 0} {
    return [list [list $points [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]]]
  }
  if {$x_max - $x_min > $y_max - $y_min} {
    set middle [expr {($x_min + $x_max) / 2}]
    set low_box [list $x_min $y_min $middle $y_max]
    set high_box [list $middle $y_min $x_max $y_max]
    set axis 0
  } else {
    set middle [expr {($y_min + $y_max) / 2}]
    set low_box [list $x_min $y_min $x_max $middle]
    set high_box [list $x_min $middle $x_max $y_max]
    set axis 1
  }
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $axis] < $middle} {
      lappend low $point
    } else {
      lappend high $point
    }
  }
  return [concat [tree_tiles $low $low_box [expr {$cuts - 1}]] [tree_tiles $high $high_box [expr {$cuts - 1}]]]
}

proc tree_box {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# macro boxes, in database units
proc tree_macros {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The median cut ignores the macros, so a group could reach round one, and the
# latest registers of run cts-12 hung from a level 1 net whose loads lay on both
# sides of two ring banks. A group whose box overlaps a macro is therefore cut
# again along that macro's edge, at the edge that divides its points most evenly.
# Returns the axis and position of the cut, or nothing.
proc tree_straddle {points} {
  global tree_macro_boxes
  lassign [tree_box $points] x_min y_min x_max y_max
  set best {}
  foreach box $tree_macro_boxes {
    lassign $box left bottom right top
    if {$x_max <= $left || $x_min >= $right || $y_max <= $bottom || $y_min >= $top} continue
    foreach {axis line} [list 0 $left 0 $right 1 $bottom 1 $top] {
      set low 0
      foreach point $points {
        if {[lindex $point $axis] < $line} {
          incr low
        }
      }
      set even [expr {min($low, [llength $points] - $low)}]
      if {$even > 0 && ($best eq "" || $even > [lindex $best 0])} {
        set best [list $even $axis $line]
      }
    }
  }
  return [lrange $best 1 end]
}

# A group is cut while it has more points than the limit or its box's half
# perimeter is over the span, both in database units, or while it straddles a
# macro. Levels cut by count alone keep their number of groups.
proc tree_groups {points limit span} {
  lassign [tree_span $points] width height
  if {[llength $points] <= $limit && ($width + $height <= $span || [llength $points] == 1)} {
    set cut {}
    if {$span < (1 << 30)} {
      set cut [tree_straddle $points]
    }
    if {![llength $cut]} {
      return [list $points]
    }
    lassign $cut axis line
    set low {}
    set high {}
    foreach point $points {
      if {[lindex $point $axis] < $line} {
        lappend low $point
      } else {
        lappend high $point
      }
    }
    return [concat [tree_groups $low $limit $span] [tree_groups $high $limit $span]]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [tree_groups [lrange $sorted $half end] $limit $span]]
}

proc tree_place {inst location} {
  lassign $location x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Each group of the given input pins gets a driver of its own on a new net,
# or each tile when cuts is given. Returns the drivers' input pins, not yet
# connected.
proc tree_drive {iterms limit span master prefix {cuts -1}} {
  global tree_index
  set block [ord::get_db_block]
  set points [lmap iterm $iterms {concat [tree_point $iterm] [list $iterm]}]
  if {$cuts < 0} {
    set groups [lmap group [tree_groups $points $limit $span] {list $group {}}]
  } else {
    set groups [tree_tiles $points [tree_box $points] $cuts]
  }
  set inputs {}
  foreach entry $groups {
    lassign $entry group centre
    set loads [lmap point $group {lindex $point 2}]
    set inst [odb::dbInst_create $block $master ${prefix}_$tree_index]
    set net [odb::dbNet_create $block ${prefix}_net_$tree_index]
    incr tree_index
    $net setSigType CLOCK
    tree_place $inst [expr {[llength $centre] ? $centre : [tree_centre $loads]}]
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    [$inst findITerm Y] connect $net
    lappend inputs [$inst findITerm A]
  }
  return $inputs
}

proc tree_insts {inputs} {
  return [lmap input $inputs {$input getInst}]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_fits {iterms limit span} {
  if {[llength $iterms] > $limit} {
    return 0
  }
  lassign [tree_span [lmap iterm $iterms {tree_point $iterm}]] width height
  return [expr {$width + $height <= $span}]
}

# Builds the tree of one root net. Each entry of levels gives, from the leaves
# up, the most loads of a driver, the largest half perimeter of its loads' box
# in microns, its buffer and the clock-gate cell used at that level. A clock
# gate whose registers fit one leaf driver becomes a leaf; a larger one drives
# leaf buffers of its own and sits a level higher, and so on. The ungated
# registers' leaves take a cell of their own, sized to match a gate's delay.
# A limit written gN asks instead for N drivers at that level, cut by count
# alone, and tN for N tiles (N a power of two). No clock gate climbs to such a
# level. The top driver sits at the centre of its loads' box and the root
# buffer beside the root net's driver. Returns the drivers of each level, clock
# gates included.
proc build_clock_tree {root_net levels ungated_cell top_cell root_cell prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set depth [llength $levels]
  for {set level 0} {$level <= $depth} {incr level} {
    set elements($level) {}
  }
  set gates {}
  set drivers {}
  global tree_macro_boxes
  set tree_macro_boxes [tree_macros]

  foreach load [tree_loads $root_net] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      error "clock tree: macro pin [$inst getName]/[[$load getMTerm] getName] is still on [$root_net getName]"
    }
    if {![string match ICG* [$master getName]]} {
      lappend elements(0) $load
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set inputs [tree_loads $gated_net]
    set level 0
    while {$level < $depth - 1} {
      lassign [lindex $levels $level] limit span cell
      set span [expr {round($span * $dbu)}]
      if {![string is integer $limit] || [llength $inputs] <= $limit && ($level > 1 || [tree_fits $inputs $limit $span])} break
      set inputs [tree_drive $inputs $limit $span [$db findMaster $cell] ${prefix}_gate_l$level]
      foreach input $inputs {
        $input connect $gated_net
      }
      dict lappend drivers $level {*}[tree_insts $inputs]
      incr level
    }
    $inst swapMaster [$db findMaster [lindex $levels $level 3]]
    tree_place $inst [tree_centre $inputs]
    lappend elements([expr {$level + 1}]) $load
    dict incr gates $level
    dict lappend drivers $level $inst
  }

  for {set level 0} {$level < $depth} {incr level} {
    lassign [lindex $levels $level] limit span cell
    if {$level == 0} {
      set cell $ungated_cell
    }
    set span [expr {round($span * $dbu)}]
    set cuts -1
    if {[string match g* $limit]} {
      set limit [expr {int(ceil([llength $elements($level)] / double([string range $limit 1 end])))}]
      set span [expr {1 << 30}]
    } elseif {[string match t* $limit]} {
      set cuts [expr {round(log([string range $limit 1 end]) / log(2))}]
    }
    set inputs [tree_drive $elements($level) $limit $span [$db findMaster $cell] ${prefix}_l$level $cuts]
    lappend elements([expr {$level + 1}]) {*}$inputs
    dict lappend drivers $level {*}[tree_insts $inputs]
    puts [format "clock tree %s: level %d drives %d loads with %d gates among them, level %d has %d drivers" \
      [$root_net getName] $level [llength $elements($level)] [expr {[dict exists $gates [expr {$level - 1}]] ? [dict get $gates [expr {$level - 1}]] : 0}] \
      $level [expr {[llength $elements([expr {$level + 1}])] - ([dict exists $gates $level] ? [dict get $gates $level] : 0)}]]
  }

  set top [tree_drive $elements($depth) [llength $elements($depth)] [expr {1 << 30}] [$db findMaster $top_cell] ${prefix}_top 0]
  if {$root_cell ne ""} {
    set top [tree_drive $top 1 [expr {1 << 30}] [$db findMaster $root_cell] ${prefix}_root]
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        tree_place [[lindex $top 0] getInst] [tree_point $iterm]
      }
    }
  }
  [lindex $top 0] connect $root_net
  return $drivers
}

# registers' clock pins under a driver of the tree
proc tree_sinks {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set sinks {}
  foreach load [tree_loads [[$inst findITerm $output] getNet]] {
    set child [$load getInst]
    set name [[$child getMaster] getName]
    if {[[$child getMaster] isBlock]} continue
    if {[string match ICG* $name] || [string match BUF* $name]} {
      lappend sinks {*}[tree_sinks $child]
    } else {
      lappend sinks [get_pins [$child getName]/[[$load getMTerm] getName]]
    }
  }
  return $sinks
}

proc tree_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc tree_slew {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set worst 0.0
  foreach load [tree_loads [[$inst findITerm $output] getNet]] {
    set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Each driver of the list takes the cell of its ladder that brings the mean
# arrival of its registers nearest the median over the list, without raising
# the slew at its loads over the limit. Light loads and short wires otherwise
# make a branch early by tens of picoseconds. A buffer under a clock gate takes
# its cell from the third list, because a larger input slows the gate's other
# loads, which the trial of one buffer does not see.
# A swapped cell leaves its nets without parasitics until they are estimated
# again (the registers of one leaf then read 8 ps early), so every cell of the
# ladder is tried bare, the current one last, and the difference that the wires
# made to the current cell is added back to each. The tree must be on
# estimated wires when the balance is called.
proc balance_clock_tree {drivers buffer_cells gate_cells leaf_cells slew_limit} {
  set db [ord::get_db]
  set entries {}
  set means {}
  foreach inst $drivers {
    set sinks [tree_sinks $inst]
    if {![llength $sinks]} continue
    set mean [tree_mean $sinks]
    lappend entries [list $inst $sinks $mean [tree_slew $inst]]
    lappend means $mean
  }
  set sorted [lsort -real $means]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  set moved 0
  foreach entry $entries {
    lassign $entry inst sinks wired_mean wired_slew
    set original [[$inst getMaster] getName]
    set ladder $buffer_cells
    if {[string match ICG* $original]} {
      set ladder $gate_cells
    } else {
      set parent [[[$inst findITerm A] getNet] getITerms]
      foreach iterm $parent {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set ladder $leaf_cells
        }
      }
    }
    set trials {}
    foreach cell [concat [lsearch -all -inline -not -exact $ladder $original] [list $original]] {
      $inst swapMaster [$db findMaster $cell]
      dict set trials $cell [list [tree_mean $sinks] [tree_slew $inst]]
    }
    lassign [dict get $trials $original] bare_mean bare_slew
    set slew_ceiling [expr {max($slew_limit, $wired_slew)}]
    set best $original
    set error [expr {abs($wired_mean - $target)}]
    dict for {cell trial} $trials {
      lassign $trial mean slew
      set mean [expr {$mean + $wired_mean - $bare_mean}]
      set slew [expr {$slew + $wired_slew - $bare_slew}]
      if {$slew > $slew_ceiling} continue
      if {abs($mean - $target) < $error} {
        set best $cell
        set error [expr {abs($mean - $target)}]
      }
    }
    $inst swapMaster [$db findMaster $best]
    if {$best ne $original} {
      incr moved
    }
  }
  return [list $target $moved [llength $entries]]
}
