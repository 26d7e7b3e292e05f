source flow/config.tcl

# another database or other limits, e.g. CHECK_SET="loop_budget 950"
set database $build/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_SET)]} {
  foreach {name value} $::env(CHECK_SET) {
    set $name $value
  }
}

set lines {}
proc verdict {good name detail} {
  global lines
  lappend lines "[expr {$good ? "PASS" : "FAIL"}] $name: $detail"
}

# A check with no pass at all fails too, since it judged nothing.
proc finish {check} {
  global lines reports database
  set failed [llength [lsearch -all -regexp $lines {^FAIL}]]
  set passed [llength [lsearch -all -regexp $lines {^PASS}]]
  lappend lines "$check: $passed passed, $failed failed"
  file mkdir $reports
  set stream [open $reports/check_$check.txt w]
  puts $stream "database $database"
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
  exit [expr {$failed > 0 || $passed == 0}]
}

proc read_corner {corner} {
  global setup_lef platform
  if {[[ord::get_db] findLib [file rootname [file tail $setup_lef]]] eq "NULL"} {
    read_lef -library $setup_lef
  }
  source $platform/liberty_suppressions.tcl
  foreach lib [corner_liberty $corner] {
    read_liberty $lib
  }
}

# Parasitics from CHECK_SPEF, else extracted from the routing. Returns what
# was read, or nothing for a database without wires.
proc read_parasitics {name} {
  global build platform
  if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    return "SPEF $::env(CHECK_SPEF)"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      set spef [file join [pwd] $build madtom_dpa_$name.spef]
      write_spef $spef
      read_spef $spef
      return "extracted from the routing"
    }
  }
  return ""
}
