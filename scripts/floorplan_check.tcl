# ==========================================================================
# floorplan_check.tcl
# Placed design against the floorplan and scan targets
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib.tcl]
read_db $::env(IN)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------
set utilization_range {0.50 0.62}
set field_utilization  0.52
set field_balance      0.08
set keep_out           1.0
set pin_channel        6.0
set top_signal_layer   7

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------
# Fill and decap of the final layout are left out, as at placement.
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set used [expr {$used + [area [$inst getBBox]]}]
}
set utilization [expr {$used / [area $core]}]
puts [format "check: utilization %.1f%% of the core" [expr {100 * $utilization}]]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# --------------------------------------------------------------------------
# Domains
# --------------------------------------------------------------------------
# Parser cells stand inside their own field, every other cell outside both.
set fields [dict create PD_OPT_WEST west_field PD_OPT_EAST east_field]
set misplaced 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set group [$inst getGroup]
  set field ""
  if {[regexp {^u_(aon|bus)/} [$inst getName]] && $group ne "NULL"} {
    if {$misplaced < 20} { fail "[$inst getName] is always-on but belongs to [$group getName]" }
    incr misplaced
    continue
  }
  if {$group ne "NULL"} {
    set field [dict get $fields [$group getName]]
  } elseif {[is_core_inst $inst]} {
    fail "[$inst getName] belongs to no field"
    incr misplaced
    continue
  }
  foreach name {west_field east_field} {
    lassign [band $name] x0 y0 x1 y1
    set within [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
    set touches [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
    if {$name eq $field && !$within} {
      if {$misplaced < 20} { fail "[$inst getName] stands outside the $name" }
      incr misplaced
    } elseif {$name ne $field && $touches} {
      if {$misplaced < 20} { fail "[$inst getName] of [expr {$field eq "" ? "PD_TOP" : $field}] stands in the $name" }
      incr misplaced
    }
  }
}
puts "check: $misplaced instances outside their domain's region"

# --------------------------------------------------------------------------
# Field utilization
# --------------------------------------------------------------------------
set ratios {}
foreach {group_name field} $fields {
  set rows 0.0
  lassign [band $field] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set rows [expr {$rows + [area $box]}]
    }
  }
  set cells 0.0
  foreach inst [[$block findGroup $group_name] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {![[$inst getMaster] isBlock]} {
      set cells [expr {$cells + [area [$inst getBBox]]}]
    }
  }
  set ratio [expr {$rows > 0 ? $cells / $rows : 1.0}]
  puts [format "check: %-10s cells %8.1f um2 on %8.1f um2 of rows, %.1f%%" $field $cells $rows [expr {100 * $ratio}]]
  if {$ratio > $field_utilization} {
    fail [format "%s at %.1f%%, above %.0f%%" $field [expr {100 * $ratio}] [expr {100 * $field_utilization}]]
  }
  lappend ratios $ratio
}

# Both fields carry a fair share, so that neither is left to route alone.
set spread [expr {abs([lindex $ratios 0] - [lindex $ratios 1])}]
if {$spread > $field_balance} {
  fail [format "fields %.1f points apart, more than %.0f" [expr {100 * $spread}] [expr {100 * $field_balance}]]
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Pins stay vertical on M4 (R0 or MY only), rows keep out of the halo, and
# the channel in front of the pin edge holds no other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "[$inst getName] has orientation $orient"
    continue
  }
  set box [$inst getBBox]
  set halo [dbu $keep_out]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$rbox xMax] > [$box xMin] - $halo \
        && [$rbox yMin] < [$box yMax] + $halo && [$rbox yMax] > [$box yMin] - $halo} {
      fail "[$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  set depth [dbu $pin_channel]
  if {$orient eq "R0"} {
    set front [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  lassign $front fx0 fy0 fx1 fy1
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] < $fx1 && [$obox xMax] > $fx0 && [$obox yMin] < $fy1 && [$obox yMax] > $fy0} {
      fail "[$other getName] blocks the pins of [$inst getName]"
    }
  }
  set field [dict get $fields [[$inst getGroup] getName]]
  lassign [band $field] x0 y0 x1 y1
  if {$fx0 < $x0 || $fx1 > $x1} {
    fail "the pins of [$inst getName] face out of the $field"
  }
}
puts "check: [llength $macros] macros"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
set die [$block getDieArea]
lassign [band column] column_x0 - column_x1 -
set quarter [expr {([$die xMax] - [$die xMin]) / 4}]
set sides [dict create]
foreach pattern {cand_* ring_in* ring_clk ring_rst_n rst_n pwr_*} { dict set sides $pattern west }
foreach pattern {seq_* ring_out*} { dict set sides $pattern east }
foreach pattern {bus_in*} { dict set sides $pattern north }
foreach pattern {bus_out* clk scan_*} { dict set sides $pattern south }
set tech [ord::get_db_tech]
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no side"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set found [expr {
        [$box xMin] <= [$die xMin] ? "west" :
        [$box xMax] >= [$die xMax] ? "east" :
        [$box yMax] >= [$die yMax] ? "north" :
        [$box yMin] <= [$die yMin] ? "south" : "inside"}]
      if {$found ne $side} {
        fail "port $name on the $found edge, not the $side"
      }
      set bus [string match bus_* $name]
      if {$bus && ($x < $column_x0 || $x > $column_x1)} {
        fail "port $name outside the bus column"
      }
      if {$bus && ($x < [$die xMin] + $quarter || $x > [$die xMax] - $quarter)} {
        fail "port $name outside the middle half of its edge"
      }
      # The clock enters below the middle of the column, at the tree's root.
      set middle [expr {($column_x0 + $column_x1) / 2}]
      if {$name eq "clk" && abs($x - $middle) > [dbu 2]} {
        fail "port clk not below the middle of the bus column"
      } elseif {!$bus && $name ne "clk" && $side eq "south" && $x >= $column_x0 && $x <= $column_x1} {
        fail "port $name inside the bus span"
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_signal_layer} {
        fail "port $name on [[$box getTechLayer] getName]"
      }
      incr checked
    }
  }
}
puts "check: $checked port pins on their edges"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
# The flow settings must keep signals and clocks on M7 or below.
set layer_settings 0
foreach script [glob [file join [file dirname [info script]] .. flow *.tcl]] {
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_routing_layers.*-(signal|clock)\s+M(\d+)-M(\d+)} $line -> kind bottom top]} {
      incr layer_settings
      if {$top > $top_signal_layer} {
        fail "[file tail $script] routes ${kind}s up to M$top"
      }
    }
  }
  close $channel
}
if {$layer_settings == 0} {
  fail "no routing layer setting found in the flow"
}
# Each routed signal net's wire is walked segment by segment and via by
# via; a placed database has no wires, and the count says so.
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_layer} {
      fail "net [$net getName] is wired on [$layer getName], above M$top_signal_layer"
      break
    }
  }
}
puts "check: $wired routed signal nets walked for wires above M$top_signal_layer"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Every flop is a scan flop on exactly one of the eight chains. A chain
# runs from its scan input's buffer through SI and QN to the cell that
# drives its scan output, keeps to one domain and one clock, and does not
# end on a synchronizer's first stage.
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[is_register $inst]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}
# Nets from which a scan output port is reached through buffers only
proc port_nets {bterm} {
  set nets {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    dict set nets $net 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

# The next scan flop from a net, through any tree of buffers, or "end"
# where the net reaches the cell that drives the scan output.
proc next_stage {net ends} {
  set pending [list $net]
  set seen {}
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {$output ne "NULL" && [dict exists $ends [$output getNet]]} {
        return end
      }
      if {$output ne "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [$output getNet]
      }
    }
  }
  return ""
}

set stitched 0
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set out  [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || $out eq "NULL"} {
    fail "scan port pair $index is missing"
    continue
  }
  set ends [port_nets $out]
  set net [$port getNet]
  set domains {}
  set clocks {}
  set length 0
  set last ""
  set ended 0
  while {$length <= $flops} {
    set next [next_stage $net $ends]
    if {$next eq "end"} {
      set ended 1
      break
    }
    if {$next eq ""} break
    incr length
    set last $next
    set group [$next getGroup]
    dict set domains [expr {$group eq "NULL" ? "PD_TOP" : [string range [$group getName] 0 5]}] 1
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $index breaks after $length flops"
  }
  if {[dict size $domains] != 1 || [dict size $clocks] != 1} {
    fail "chain $index spans domains [dict keys $domains] and clocks [dict keys $clocks]"
  }
  if {$last ne "" && [regexp {_sync/stage\\?\[0\\?\]} [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts [format "check: chain %d holds %5d flops in %s on %s" $index $length [dict keys $domains] [dict keys $clocks]]
  incr stitched $length
}
if {$stitched != $flops} {
  fail "chains hold $stitched of $flops scan flops"
}

if {$failures} {
  puts "floorplan check: FAIL ($failures)"
  error "floorplan check failed"
}
puts "floorplan check: PASS"
