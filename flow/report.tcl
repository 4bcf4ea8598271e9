# ==========================================================================
# report.tcl
# Timing, cell counts and picture at placement
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
load_timing
estimate_parasitics -placement
set block [ord::get_db_block]
set out [file dirname $::env(IN)]

# --------------------------------------------------------------------------
# Timing at SS, func mode
# --------------------------------------------------------------------------
puts "report: clocks ideal, SRAM clock lead modelled"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}

# --------------------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------------------
set units {u_aon u_bus u_core/u_intake u_core/u_pricing u_core/u_merge_target
           u_core/u_merge_literal u_core/u_store u_core/u_backtrace u_core}
set count [dict create]
set area [dict create]
set slvt 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    set unit taps
  } else {
    set unit "repair buffers"
    foreach prefix $units {
      if {[string match $prefix/* $name]} {
        set unit $prefix
        break
      }
    }
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  dict incr count $unit
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0) + $size}]
}
puts [format "%-24s %8s %10s" unit cells "area um2"]
foreach unit [concat $units {"repair buffers" taps macros}] {
  if {![dict exists $count $unit]} continue
  puts [format "%-24s %8d %10.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
puts [format "report: %d logic cells, SLVT %.1f%%" $logic [expr {100.0 * $slvt / $logic}]]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "report: die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $out/place.png
