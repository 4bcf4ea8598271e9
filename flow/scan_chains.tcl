# ==========================================================================
# scan_chains.tcl
# Scan chains stitched by location, one domain and clock each
# ==========================================================================

# Sourced by the global placement stage once every flop has a location.

# --------------------------------------------------------------------------
# Flops by chain
# --------------------------------------------------------------------------
# Chain 0 holds the always-on flops on clk (bus and port registers), chain
# 1 the always-on flops on ring_clk, and chains 2 to 7 the parser's flops,
# shared between the fields by their flop counts.
set sets [dict create top_clk {} top_ring_clk {} PD_OPT_WEST {} PD_OPT_EAST {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    dict lappend sets [$group getName] $inst
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk ring_clk}} {
    error "flop [$inst getName] is clocked from port $port"
  }
  dict lappend sets top_$port $inst
}

set west [llength [dict get $sets PD_OPT_WEST]]
set east [llength [dict get $sets PD_OPT_EAST]]
set east_chains [expr {max(1, round(6.0 * $east / ($west + $east)))}]
set west_chains [expr {6 - $east_chains}]

# Serpentine order over bands of eight rows keeps each link short.
proc serpentine {insts} {
  set band_height [dbu 2.16]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc split_even {insts count} {
  set total [llength $insts]
  set parts {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend parts [lrange $insts $first $last]
  }
  return $parts
}

set chains [list \
  [serpentine [dict get $sets top_clk]] \
  [serpentine [dict get $sets top_ring_clk]]]
foreach part [split_even [serpentine [dict get $sets PD_OPT_WEST]] $west_chains] {
  lappend chains $part
}
foreach part [split_even [serpentine [dict get $sets PD_OPT_EAST]] $east_chains] {
  lappend chains $part
}

# A chain must not end on a synchronizer's first stage, whose output is
# not timed against the scan clock: such a flop moves to the chain's head.
proc first_stage {inst} {
  return [regexp {_sync/stage\\?\[0\\?\]} [$inst getName]]
}

set ordered {}
foreach chain $chains {
  set tail [llength $chain]
  while {$tail > 0 && [first_stage [lindex $chain $tail-1]]} {
    incr tail -1
  }
  if {$tail == 0} {
    error "a chain holds synchronizer first stages only"
  }
  lappend ordered [concat [lrange $chain $tail end] [lrange $chain 0 $tail-1]]
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------
# Each stage takes the QN of the one before, so the chain inverts once per
# flop. Every scan input port gets a buffer at its pin.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open [file rootname $::env(OUT)].chains w]
set index 0
foreach chain $ordered {
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffer   [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set net      [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
  $buffer setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMin]
  $buffer setPlacementStatus PLACED

  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The chain's last output replaces the constant that the RTL drives
  # into the scan output's buffer or clamp.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set end_cell ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set end_cell [$iterm getInst]
    }
  }
  set end_pin [$end_cell findITerm A]
  set constant [$end_pin getNet]
  $end_pin disconnect
  $end_pin connect $net
  set last [lindex $chain end]
  puts $report [format "%d %6d %-8s %s -> %s" $index [llength $chain] \
    [expr {[$last getGroup] eq "NULL" ? "PD_TOP" : [[$last getGroup] getName]}] \
    [[lindex $chain 0] getName] [$last getName]]
  puts [format "scan: chain %d holds %d flops" $index [llength $chain]]
  incr index
}
close $report

# Constants that fed the scan outputs and now drive nothing go, with any
# buffer between them.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF)} $master]} continue
    set output [expr {[string match TIE* $master] ? ([string match TIELO* $master] ? "L" : "H") : "Y"}]
    set net [[$inst findITerm $output] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
