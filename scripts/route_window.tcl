# ==========================================================================
# route_window.tcl
# Route one window of a placed database alone, to judge detailed routing
# in minutes instead of hours
# ==========================================================================
# A diagnostic, not a check: it removes every cell whose centre lies
# outside the window (and every macro that does not overlap it), every
# signal port, and every net left with fewer than two pins, routes the rest
# globally (30 rounds, congestion allowed) with the flow's layer
# adjustments, and runs the detailed router for ITER + 1 iterations.
# Wires that would only pass over the window are lost, so the figures
# are a floor for the full design; they compare variants of one window.
#
# Environment: IN (database), WINDOW ("x0 y0 x1 y1" in um), ITER,
# THREADS, OUT (prefix of the violation report and database written).
# Run record r19, section 1 gives its uses.

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [lmap v $::env(WINDOW) {expr {round($v * $dbu)}}] x0 y0 x1 y1
if {$x1 <= $x0 || $y1 <= $y0} {
  error "route window: empty window $::env(WINDOW)"
}

set kept 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set keep [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set keep [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
  }
  if {$keep} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    odb::dbBTerm_destroy $bterm
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
  } else {
    incr nets
  }
}
if {$kept == 0 || $nets == 0} {
  error "route window: no cell or net in the window"
}
puts "route window: $kept instances and $nets nets in $::env(WINDOW)"

# The flow's layers and adjustments (flow/global_route.tcl)
set_routing_layers -signal M2-M7 -clock M5-M6
foreach layer {M2 M3 M4 M5 M6 M7} adjustment {0.40 0.30 0.20 0.15 0.00 0.00} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $::env(OUT).guide -congestion_iterations 30 -allow_congestion

set_thread_count $::env(THREADS)
detailed_route -droute_end_iter $::env(ITER) -output_drc $::env(OUT).drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {![string is integer -strict $violations]} {
  error "route window: no violation count from the router"
}
puts "route window: $violations violations after iteration $::env(ITER)"
write_db $::env(OUT).odb
