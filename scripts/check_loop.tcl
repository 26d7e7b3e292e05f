source scripts/check_common.tcl

if {[catch {read_db $database} message]} {
  verdict 0 database "$database can't be read ($message)"
  finish loop
}
read_corner SS
set block [ord::get_db_block]

# A placed database has no clock tree yet, so its clocks stay ideal, as the
# place stage times them.
set root [$block findInst u_clock.u_core_mux.u_select]
if {$root eq "NULL"} {
  verdict 0 clock "u_clock.u_core_mux.u_select is missing"
  finish loop
}
set root_sinks [llength [[[$root findITerm Y] getNet] getITerms]]
set tree [expr {$root_sinks < 100}]
set ::clock_tree_built $tree
read_sdc constraints/func.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}

# parasitics
set parasitics [read_parasitics loop]
if {$parasitics eq ""} {
  source $platform/setRC.tcl
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
lappend lines "INFO parasitics: $parasitics, clocks [expr {$tree ? "propagated" : "ideal"}]"

# Late arrival of the rising core_clk edge at a clock pin, in ps. Ideal clocks
# launch at the edge itself.
proc launch_arrival {pin} {
  global tree
  if {!$tree} {
    return 0.0
  }
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return $latest
}

set cells [get_cells -quiet $loop_registers]
set banks {}
foreach cell $cells {
  if {[regexp {result_data\[(\d)\]\[\d+\]} [get_full_name $cell] -> bank]} {
    dict lappend banks $bank $cell
  }
}

# Loop delay is the data arrival at the D pin of result_data less the clock
# arrival at the launching register's clock pin, with the late derate and
# without setup time. The worst slack need not give the longest delay, since
# launch clocks differ, so every endpoint's ten worst paths are compared.
set stream [open $reports/check_loop.rpt w]
foreach bank {0 1} {
  set count [expr {[dict exists $banks $bank] ? [llength [dict get $banks $bank]] : 0}]
  if {$count != 64} {
    verdict 0 bank$bank "$count registers of bank $bank match $loop_registers, 64 expected"
    continue
  }
  set worst {}
  set status [catch {
    set ends {}
    # The D pins alone, since a scan chain may start at a bank register's
    # scan input, whose paths come from a port.
    set data_pins [get_pins [lmap cell [dict get $banks $bank] {expr {"[get_full_name $cell]/D"}}]]
    foreach path [find_timing_paths -to $data_pins -path_delay max -group_path_count 640 -endpoint_path_count 10] {
      set end [lindex [get_property $path points] end]
      lappend ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $end pin]] \
        [get_property $end arrival] [get_property $path slack]]
    }
    foreach entry $ends {
      lassign $entry start end arrival slack
      set clock_pin [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "is_register_clock == 1"]
      set delay [expr {$arrival - [launch_arrival $clock_pin]}]
      set start [get_full_name $clock_pin]
      if {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay $slack $start $end]
      }
    }
  } message]
  if {$status || $worst eq ""} {
    verdict 0 bank$bank [expr {$status ? "the paths can't be timed ($message)" : "no timed path ends at bank $bank"}]
    continue
  }
  lassign $worst delay slack start end
  verdict [expr {$delay <= $loop_budget}] bank$bank [format "%.1f ps from %s to %s, at most %.0f (slack %.1f ps to the %.0f ps cycle, %d paths)" \
    $delay $start $end $loop_budget $slack [get_property [get_clocks core_clk] period] [llength $ends]]
  puts $stream "bank $bank, worst loop delay"
  close $stream
  report_checks -from [get_pins $start] -to [get_pins $end] -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $reports/check_loop.rpt
  set stream [open $reports/check_loop.rpt a]
}
close $stream

# timing of the whole block under the same analysis
lappend lines [format "INFO setup: worst slack %.1f ps, tns %.1f ps, %d instances" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [llength [get_cells *]]]
finish loop
