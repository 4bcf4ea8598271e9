# ==========================================================================
# cell_checks.tcl
# SLVT share and utilization of the final layout
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib.tcl]

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------
set slvt_limit        0.32
set starting_range    {0.52 0.54}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# --------------------------------------------------------------------------
# Final layout
# --------------------------------------------------------------------------
# Taps, fill and decap cells are physical only and are not counted as
# cells. Utilization counts cells, taps and macros over the core.
read_db $::env(IN)
set block [ord::get_db_block]
set core [box_area [$block getCoreArea]]
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set used [expr {$used + [box_area [$inst getBBox]]}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no cells in $::env(IN)"
}
set share [expr {double($slvt) / $cells}]
puts [format "cells: %d placed cells, %d SLVT (%.1f%%, limit %.0f%%)" $cells $slvt [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  fail [format "SLVT share %.1f%% above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
puts [format "cells: utilization %.1f%% of %.0f um2 of core" [expr {100 * $used / $core}] $core]

# --------------------------------------------------------------------------
# Starting utilization
# --------------------------------------------------------------------------
# The floorplan is sized from the synthesized cells, at the size of their
# scan twins, and the macros.
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(SYNTH)
set start 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$synth findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set start [expr {$start + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set starting [expr {$start / $core}]
lassign $starting_range low high
puts [format "cells: starting utilization %.1f%% (%.0f to %.0f%%)" [expr {100 * $starting}] [expr {100 * $low}] [expr {100 * $high}]]
if {$starting < $low || $starting > $high} {
  fail [format "starting utilization %.1f%% outside %.0f to %.0f%%" [expr {100 * $starting}] [expr {100 * $low}] [expr {100 * $high}]]
}

if {$failures} {
  puts "cell checks: FAIL ($failures)"
  error "cell checks failed"
}
puts "cell checks: PASS"
