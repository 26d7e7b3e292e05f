yosys -import
source flow/config.tcl

set rtl $::env(RTL_FILES)
set include_args {}
foreach folder $::env(RTL_INCLUDES) {
  lappend include_args -I $folder
}

# cells and macros
foreach lib [concat $liberty $macro_liberty] {
  read_liberty -lib -overwrite $lib
}

# elaborate
read_slang -D SYNTHESIS --keep-hierarchy {*}$include_args --top $top {*}$rtl
hierarchy -check -top $top

# The labeler is mapped as a module of its own and flattened at the end, so
# that its cells keep the u_label prefix and placement can give them their own
# density.
set labeler {dpa_label$madtom_dpa.u_label}
select -assert-mod-count 1 $labeler
setattr -mod -set keep_hierarchy 1 $labeler

# Arrays become registers before the generic passes, which would merge their
# write ports into wider words and rename the bits. Sign-off's proof against
# the RTL pairs registers by name, and maps arrays the same way.
yosys proc -norom
flatten
opt_clean
memory_collect
memory_map
opt_clean

# Flip-flops that load the same value stay apart, as in the RTL. Merged, the
# proof against the RTL finds no partner for the one removed and loses every
# cone that reads it.
setattr -set keep 1 t:$*dff*

# generic synthesis, flat
# State machines keep their RTL codes. The one-hot recoding of
# u_segments.segment_last, which has no reset, gives its unused code another
# meaning, and the proof against the RTL cannot pair the two encodings.
synth -flatten -top $top -run :fine -nofsm
# The fine passes of synth run here without -full. Its opt_expr -mux_undef
# replaces an undefined mux input by the other input (holder 0's fields in
# u_window, which the RTL never writes), and the proof against the RTL then
# finds 254 of the labeler's registers changed (run rtl-4).
opt -fast -mux_bool -fine
memory_map
opt -mux_bool -fine
techmap
opt -fast

# registers are named after the signal they drive
yosys rename -wire
opt -purge

# flip-flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args -dont_use DFFHQNx2* -dont_use DFFHQNx3*
# mapped flip-flops that nothing reads can go now
setattr -unset keep t:DFF*
opt
setundef -zero

# logic
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}
set macro_args {}
foreach lib $macro_liberty {
  lappend macro_args -liberty $lib
}
# ABC sizes against a BUFx2 driver and four BUFx2 inputs of load
set constraints $build/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $buffer_cell"
puts $stream "set_load 3.898"
close $stream
# The flow's speed script without its buffering step. Placement removes every
# synthesis buffer before it places, so buffers added here would never reach the layout.
set stream [open $::env(FLOW_HOME)/scripts/abc_speed.script]
set speed_script [split [read $stream] "\n"]
close $stream
set buffering [lsearch -all -regexp $speed_script {^buffer\M}]
if {[llength $buffering] != 1} {
  error "abc_speed.script: expected one buffer step, found [llength $buffering]"
}
set abc_script $build/abc.script
set stream [open $abc_script w]
puts $stream [join [lreplace $speed_script $buffering $buffering] "\n"]
close $stream
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period

# netlist clean-up
yosys cd $labeler
yosys rename -enumerate -pattern label_%
yosys cd
setattr -mod -unset keep_hierarchy $labeler
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
check -assert -mapped

tee -o $build/synth_stat.txt stat {*}$liberty_args {*}$macro_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
