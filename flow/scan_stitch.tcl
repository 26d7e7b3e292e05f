set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_[lindex $flavours 0]]
set latch_master [$db findMaster DLLx1_ASAP7_75t_[lindex $flavours 0]]
set chain_count 16
set columns 8

# Reset state: both reset synchronizers hold their reset, so the inverted
# output of each last stage is 1.
set reset_pins [get_pins -hierarchical u_reset.*stage2*/QN]
if {[llength $reset_pins] != 2} {
  error "scan stitch: [llength $reset_pins] reset synchronizer outputs found, expected 2"
}
set_case_analysis 1 $reset_pins

# clock domain: the functional clock port of the test clock mux at the root,
# and whether every clock gate on the way is open in reset
proc clock_domain {iterm} {
  set open 1
  while 1 {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      error "scan stitch: no clock root found for [[$iterm getInst] getName]"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {
        if {[sta::pin_sim_logic_value [get_pins [$inst getName]/ENA]] ne "1"} {
          set open 0
        }
        set iterm [$inst findITerm CLK]
      }
      BUF* { set iterm [$inst findITerm A] }
      AO22* {
        set functional [[$inst findITerm A1] getNet]
        if {![string match u_clock.* [$inst getName]] || [llength [$functional getBTerms]] != 1} {
          error "scan stitch: [$inst getName] is no test clock mux"
        }
        return [list [[lindex [$functional getBTerms] 0] getName] $open]
      }
      default {
        error "scan stitch: [$inst getName] ([[$inst getMaster] getName]) in the clock path of [[$iterm getInst] getName]"
      }
    }
  }
}

# columns across a region, each walked north and south in turn
proc serpentine {flops columns} {
  set flops [lsort -real -index 1 $flops]
  set count [llength $flops]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real -index 2 $direction [lrange $flops $first $last]]
  }
  return $order
}

# centre of a port pin
proc centre {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# scan flip-flops with their centres and domains
# A register is known after reset when its D input is constant in reset and
# its clock reaches it.
set flops {}
set domain_size {}
set known {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} continue
  set box [$inst getBBox]
  lassign [clock_domain [$inst findITerm CLK]] domain open
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $domain]
  lappend flops $flop
  dict incr domain_size $domain
  if {$open && [sta::pin_sim_logic_value [get_pins [$inst getName]/D]] in {0 1}} {
    lappend known $flop
  }
}
unset_case_analysis $reset_pins
set total [llength $flops]
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]

# lengths within one of each other
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# The registers of the other domains lead one chain, the one whose strip holds
# their median, so that a single lockup latch per domain is needed.
set main_flops [lsearch -all -inline -exact -index 3 $flops $main_domain]
set side_flops [lsearch -all -inline -not -exact -index 3 $flops $main_domain]
set side_strip -1
if {[llength $side_flops]} {
  set by_x [lsort -real -index 1 $flops]
  set median [lindex [lsort -real -index 1 $side_flops] [expr {[llength $side_flops] / 2}]]
  set position [lsearch -exact -index 0 $by_x [lindex $median 0]]
  set side_strip 0
  while {$position >= [lindex $lengths $side_strip]} {
    incr position -[lindex $lengths $side_strip]
    incr side_strip
  }
  if {[llength $side_flops] > [lindex $lengths $side_strip]} {
    error "scan stitch: [llength $side_flops] registers outside $main_domain do not fit one chain"
  }
}

# strips to chains in the order of the scan_in pins from west to east
set inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend inputs [list $chain [$box xMin]]
}
set chain_of_strip [lmap entry [lsort -integer -index 1 $inputs] {lindex $entry 0}]

# chain ends
# The last register of a chain drives scan_out in functional use, so each chain
# ends on one that reset makes known. Each strip takes the free one that adds
# the least wire between the end of its walk and its scan_out pin.
set known [lsearch -all -inline -exact -index 3 $known $main_domain]
if {[llength $known] < $chain_count} {
  error "scan stitch: [llength $known] registers of $main_domain are known after reset, fewer than the chains"
}
set main_flops [lsort -real -index 1 $main_flops]
set ends {}
set end_names {}
set end_wire 0.0
set next 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $chain_of_strip $strip]
  set size [expr {[lindex $lengths $strip] - 1}]
  if {$strip == $side_strip} {
    incr size -[llength $side_flops]
  }
  lassign [lindex [serpentine [lrange $main_flops $next [expr {$next + $size - 1}]] $columns] end] - walk_x walk_y
  lassign [centre [$block findBTerm "scan_out\[$chain\]"]] pin_x pin_y
  set direct [expr {abs($walk_x - $pin_x) + abs($walk_y - $pin_y)}]
  set best {}
  set best_added 0.0
  foreach flop $known {
    lassign $flop inst x y
    if {[dict exists $end_names $inst]} continue
    set added [expr {abs($walk_x - $x) + abs($walk_y - $y) + abs($x - $pin_x) + abs($y - $pin_y) - $direct}]
    if {$best eq "" || $added < $best_added} {
      set best $flop
      set best_added $added
    }
  }
  lappend ends $best
  dict set end_names [lindex $best 0] 1
  set end_wire [expr {$end_wire + $best_added}]
  incr next $size
}
set rest {}
foreach flop $main_flops {
  if {![dict exists $end_names [lindex $flop 0]]} {
    lappend rest $flop
  }
}
set main_flops $rest

# strips from west to east, each walked from its south-west corner
set strips {}
set next 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set size [expr {[lindex $lengths $strip] - 1}]
  set order {}
  if {$strip == $side_strip} {
    incr size -[llength $side_flops]
    foreach domain [lsort [dict keys $domain_size]] {
      if {$domain eq $main_domain} continue
      lappend order {*}[serpentine [lsearch -all -inline -exact -index 3 $side_flops $domain] $columns]
    }
  }
  lappend order {*}[serpentine [lrange $main_flops $next [expr {$next + $size - 1}]] $columns]
  lappend order [lindex $ends $strip]
  incr next $size
  lappend strips $order
}

# The tie net comes off first, because a dont_touch net refuses changes.
set scan_tie_net [$block findNet scan_in_tie]
unset_dont_touch [get_nets scan_in_tie]

# stitch
set chains {}
set latches 0
foreach strip_order $strips chain $chain_of_strip {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  lassign [centre $input] last_x last_y
  set wire 0.0
  set previous {}
  set entries {}

  foreach flop $strip_order {
    lassign $flop inst x y domain

    # Lockup latch at a change of domain, clocked by the launching register's
    # clock, so that the data is held for half a shift cycle.
    if {$previous ne "" && $domain ne [lindex $previous 3]} {
      set launch [lindex $previous 0]
      set name scan_lockup_${chain}_[incr latches]
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      set location [$launch getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      lappend entries [list lockup $name [lindex $previous 3]]
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    lappend entries [list flop [$inst getName] $domain]
    set previous $flop
  }

  # scan_out moves to the last register; its tie cell and any buffer behind it go
  set old_net [$output getNet]
  $output disconnect
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [lindex [$old_net getITerms] 0]
    set master [[[$driver getInst] getMaster] getName]
    if {![$driver isOutputSignal] || ($master ne [lindex $tie_low 0] && ![string match BUF* $master])} break
    set input_net [expr {[string match BUF* $master] ? [[[$driver getInst] findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  $output connect $net
  lassign [centre $output] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
  dict set chains $chain [list $wire $entries]
}

# every scan input must now be stitched
set loose [llength [$scan_tie_net getITerms]]
if {$loose != 1} {
  error "scan stitch: [expr {$loose - 1}] scan inputs left on the tie net"
}
odb::dbInst_destroy [[lindex [$scan_tie_net getITerms] 0] getInst]
odb::dbNet_destroy $scan_tie_net

# chain report
set stream [open $reports/scan_chains.txt w]
set wire_total 0.0
dict for {chain record} $chains {
  set wire_total [expr {$wire_total + [lindex $record 0]}]
}
puts $stream "scan chains of $top, stitched after global placement by flow/scan_stitch.tcl"
puts $stream ""
puts $stream [format "%-16s %d" chains $chain_count]
puts $stream [format "%-16s %d" flip-flops $total]
puts $stream [format "%-16s %d to %d" lengths [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
puts $stream [format "%-16s %d" "lockup latches" $latches]
puts $stream [format "%-16s known after reset, %.1f um added" "chain ends" $end_wire]
puts $stream [format "%-16s %.1f mm, centre to centre" "stitched length" [expr {$wire_total / 1000}]]
dict for {domain size} $domain_size {
  puts $stream [format "%-16s %d flip-flops" $domain $size]
}
puts $stream ""
puts $stream [format "%-5s %-6s %-7s %-9s %-40s %-40s %s" chain length inverts wire_um first last segments]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] wire entries
  set flop_names [lmap entry [lsearch -all -inline -exact -index 0 $entries flop] {lindex $entry 1}]
  set segments {}
  set domain ""
  set count 0
  foreach entry $entries {
    lassign $entry kind name entry_domain
    if {$kind eq "lockup"} {
      lappend segments "$domain $count" lockup
      set count 0
      continue
    }
    set domain $entry_domain
    incr count
  }
  lappend segments "$domain $count"
  set length [llength $flop_names]
  puts $stream [format "%-5d %-6d %-7s %-9.1f %-40s %-40s %s" $chain $length [expr {$length % 2 ? "yes" : "no"}] \
    $wire [lindex $flop_names 0] [lindex $flop_names end] [join $segments ", "]]
}
foreach chain [lsort -integer [dict keys $chains]] {
  puts $stream ""
  puts $stream "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  set position 0
  foreach entry [lindex [dict get $chains $chain] 1] {
    lassign $entry kind name domain
    if {$kind eq "lockup"} {
      puts $stream [format "%6s %-9s %s %s clocked by %s" "" lockup $name [$latch_master getName] $domain]
    } else {
      puts $stream [format "%6d %-9s %s" [incr position] $domain $name]
    }
  }
}
close $stream

puts [format "scan stitch: %d chains of %d to %d flip-flops, %d lockup latches, %.1f mm stitched" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latches [expr {$wire_total / 1000}]]
