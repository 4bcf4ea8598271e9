# ==========================================================================
# eco_repair.tcl
# Routed repair: threshold swaps and the incremental route of every
# changed net and of the detailed route's violations
# ==========================================================================

# Sourced by flow/eco.tcl (STEP repair) with the routed database read,
# after the session of STEP choose wrote the swaps and the extracted
# parasitics. The detailed route stage may leave a few violations (its
# limit is in flow/detail_route.tcl); their nets are routed again here.
# Violations that the incremental route leaves stay in the database, which
# is written so that the final stage and sign-off can judge the layout.
# Their count goes to 13_eco.violations, which the eco_route check of
# make signoff reads.

# --------------------------------------------------------------------------
# Threshold swaps
# --------------------------------------------------------------------------
set channel [open $swaps_file]
set swapped 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel
puts "eco: $swapped cells swapped to SLVT"

# --------------------------------------------------------------------------
# Timing on the extracted parasitics of the routed database
# --------------------------------------------------------------------------
# The swaps change no wire, so the parasitics that STEP choose extracted
# stand. A net that the repairs below change is estimated from its
# placement until it is routed.
set ::clock_tree_built 1
load_corners
foreach corner {slow fast} {
  read_spef -corner $corner $out.spef
}
report_slack swapped

# The global routes of the global route stage, which the incremental
# global route below keeps for every net that it does not route again.
# Layers and their adjustments are those of the global route stage
# (flow/global_route.tcl, where they are derived): signals on M2 to M7,
# clocks on M5 and M6.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.00
read_guides $::env(GUIDE)

# --------------------------------------------------------------------------
# Snapshot
# --------------------------------------------------------------------------
# Each cell's master footprint and place, and each net's pins, before the
# repairs. A net whose pins change, or that touches a cell that moved or
# changed its footprint, is routed again.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

proc cell_state {inst} {
  return [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc routed_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [routed_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Without a bound, the incremental global route of the first try of run
# r22 was still in its maze rounds after 30 minutes on 11,285 nets, where
# the whole design's global route takes 8. It gets the global route
# stage's five rounds, and a route left with overflow goes on to the
# detailed router, which judges it.
global_route -start_incremental -allow_congestion -congestion_iterations 5

# --------------------------------------------------------------------------
# Electrical rules and hold
# --------------------------------------------------------------------------
# Not repaired here. The routed stand-in of run r21 read 2,843 pins over
# the slew limit at SS and hold at FF -35.7 ps, and this session, with
# the same parasitics, agreed on hold. The first try of run r22 repaired
# both here (427 buffers and 92 resized cells for 399 slew and 2
# capacitance misses, 1,766 hold buffers for a 15 ps margin), and the
# nets of those cells and of the cells that legalizing pushed aside,
# 11,285 spread over the die, made the detailed router work like a whole
# route: 45,991 violations after its first iteration (43 minutes, 43.9
# GB), against 48,901 for the whole route of run r21. A repair spread over
# the die therefore costs a whole detailed route; it belongs before the
# detailed route, on global routes with margins for what extraction adds.
report_slack "unrepaired"

# --------------------------------------------------------------------------
# Legalizing
# --------------------------------------------------------------------------
# Only the cells that the repairs added, resized or moved may move: every
# other placed cell is locked while the new ones find their sites, so that
# the route of its nets stands.
assign_new_cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] unchanged cells locked for legalizing"
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------------------
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [routed_nets $block] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}

# The nets of the detailed route stage's violations
set violation_nets 0
set route_violations 0
set channel [open $::env(DRC)]
foreach line [split [read $channel] \n] {
  if {[string match "*violation type:*" $line]} {
    incr route_violations
  }
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: violation net $name not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $touched $name]} {
      incr violation_nets
    }
    dict set touched $name 1
  }
}
close $channel

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $changed_cells cells new, moved or resized; $rerouted nets to route again,\
  $violation_nets of them only for the detailed route's violations"

global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $out.incremental.rpt

# --------------------------------------------------------------------------
# Incremental detailed route
# --------------------------------------------------------------------------
# The router keeps the wires of the nets left alone. On the run r21 route
# its first iteration took about 3.5 minutes for each tenth of the die,
# however few nets changed (run record r22, section 2), so it runs only
# when a net lost its wires: threshold swaps keep every footprint and pin.
if {$rerouted == 0} {
  puts "eco: no net to route again, the detailed routes stand"
  set violations $route_violations
} else {
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route \
    -output_drc $out.drc.rpt \
    -droute_end_iter 16 \
    -drc_report_iter_step 4 \
    -verbose 1

  set violations [drt::detailed_route_num_drvs]
  if {![string is integer -strict $violations]} {
    error "eco: no violation count from the router"
  }
}
puts "eco: $violations violations after the incremental route"

connect_supplies
write_db $::env(OUT)

set channel [open $out.violations w]
puts $channel "violations $violations"
close $channel
