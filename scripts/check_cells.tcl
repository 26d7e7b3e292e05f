source scripts/check_common.tcl

if {[catch {read_db $database} message]} {
  verdict 0 database "$database can't be read ($message)"
} else {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Tap, filler and end cells hold no logic and stay out of both counts.
  set cells 0
  set area 0.0
  set setup_cells 0
  set hold_buffers 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    set size [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_$setup_flavour [$master getName]]} {
      incr setup_cells
    }
    if {[string match $hold_buffer_prefix* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $size}]
    }
  }

  if {$cells == 0} {
    verdict 0 cells "$database holds no standard cells"
  } else {
    set share [expr {$hold_area / $area}]
    verdict [expr {$share < $hold_buffer_share}] hold_buffers \
      [format "%d cells named %s*, %.1f of %.1f um2 (%.2f%%), under %.0f%%" $hold_buffers $hold_buffer_prefix \
        $hold_area $area [expr {100 * $share}] [expr {100 * $hold_buffer_share}]]
    set share [expr {double($setup_cells) / $cells}]
    verdict [expr {$share <= $setup_flavour_share}] slvt \
      [format "%d of %d cells in %sVT (%.2f%%), at most %.0f%%" $setup_cells $cells $setup_flavour \
        [expr {100 * $share}] [expr {100 * $setup_flavour_share}]]
  }
}

finish cells
