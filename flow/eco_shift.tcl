source flow/config.tcl

# In shift scan_clk clocks both sides of the register-port handshakes, so the
# first stages of their synchronizers get hold checks across two trees. The
# ECO session can't time shift beside func: the sign-off SDC helper refuses
# shift's referenced input delays on ports that func already delays, and with
# its table cleared the func scenes lost their constraints. So this session
# buffers the shift misses on its own and lists how many buffers each needed.
# Shift has no generated clock, whose latency would mix corners, so the three
# corners share the session.

set corners {SS TT FF}
# The margin covers the new buffers' routes, which this session only estimates.
set margin 10
set max_buffers 6
set result $::env(ECO_SHIFT_HOLD)
file delete $result

set input $::env(ECO_INPUT)
read_db $input.odb
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
# A clock gate whose SE is held at 1 passes no clock edge in this STA, which
# left the gated registers untimed here, while sign-off timed them and found 34
# misses at FF into u_cdc.u_config.config_latest (signoff-7). scan_en is left
# free instead, so that the gates pass the clock and both the scan and the
# data inputs of the scan flip-flops are timed, as sign-off times them.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
# The placement estimate serves only the nets that the buffers make, as in
# the ECO session; every other net keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $input.spef
}

# hold endpoints under the margin, at any corner
proc short_ends {margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      puts "eco_shift: output $name misses hold by [format %.1f [get_property $end slack]] ps; no buffer is put at a port"
      continue
    }
    dict set pins $name [get_property $end slack]
  }
  return $pins
}

# Data endpoints under 5 ps are taken as well as misses, and each is buffered
# until it clears the margin. On release 1.2 this session timed shift hold as
# sign-off did, to 0.01 ps, but the repairs and routes after it took up to
# 3.4 ps off an endpoint, so 5 ps keeps what it leaves above zero at sign-off
# (transfer_set[45] into config_latest[45] was left at +0.02 ps, run shift-1).
# The scan inputs that pass by less than the margin are left alone, since
# sign-off passed them on the routes of run signoff-6.
set take_margin 5
set counts [dict create]
set taken [dict filter [short_ends $take_margin] script {pin slack} {expr {$slack < 0 || ![string match */SI $pin]}}]
dict for {pin slack} $taken {
  puts [format "eco_shift: %s hold slack %.2f ps before" $pin $slack]
  dict set counts $pin 0
}
set inserted 0
for {set round 1} {$round <= $max_buffers} {incr round} {
  set short [dict filter [short_ends $margin] script {pin slack} {dict exists $counts $pin}]
  if {![dict size $short]} break
  dict for {pin slack} $short {
    dict incr counts $pin
    incr inserted
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
      -buffer_name ${hold_buffer_prefix}_shift_trial_$inserted -net_name ${hold_buffer_prefix}_shift_trial_net_$inserted
  }
}
set left [dict filter [short_ends $margin] script {pin slack} {dict exists $counts $pin}]
dict for {pin slack} $left {
  puts [format "eco_shift: %s still at %.1f ps after %d buffers" $pin $slack $max_buffers]
}
dict for {pin count} $counts {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min] 0]
  puts [format "eco_shift: %s hold slack %.1f ps after %d buffers" $pin [get_property $path slack] $count]
}

set stream [open $result w]
puts $stream "# written by flow/eco_shift.tcl: shift hold endpoints under $take_margin ps on [file tail $input].odb, and the buffers ($buffer_cell) that each needed for $margin ps"
dict for {pin count} $counts {
  puts $stream "$pin $count"
}
close $stream
puts "eco_shift: [dict size $counts] endpoints, [dict size $left] left under the margin"
if {[dict size $left]} {
  exit 1
}
