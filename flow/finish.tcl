source flow/config.tcl

read_db $build/eco.odb
source $platform/liberty_suppressions.tcl
foreach lib [concat $liberty $repair_liberty $macro_liberty] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill every gap in the rows
# The placer fills each implant region with its own flavour, so the repair
# flavour's fillers are needed next to its cells.
set fillers {}
foreach flavour [concat $flavours $repair_flavours] {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour \
    DECAPx1_ASAP7_75t_$flavour DECAPx2_ASAP7_75t_$flavour DECAPx4_ASAP7_75t_$flavour \
    DECAPx6_ASAP7_75t_$flavour DECAPx10_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches from the block.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# parasitics and timing at SS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_worst_slack -max -digits 1 > $reports/final_summary.txt
report_tns -digits 1 >> $reports/final_summary.txt
report_worst_slack -min -digits 1 >> $reports/final_summary.txt
set stream [open $reports/final_summary.txt a]
puts $stream [format "instances %d" [llength [get_cells *]]]
puts $stream [format "design area %.1f um2" [expr {[rsz::design_area] * 1e12}]]
close $stream
