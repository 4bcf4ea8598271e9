# ==========================================================================
# detail_route.tcl
# Detailed routing along the global guides
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
read_guides [file rootname $::env(IN)].guide
set out [file rootname $::env(OUT)]

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M5-M6

# The router's schedule routes every net in iterations 0 to 2, repairs
# around violations at its first two costs in iterations 3 to 16, and rips
# up every net again in iteration 17. Run r13 spent 70 minutes and 42 GB
# on iteration 0 alone, and left 108,164 violations, so a route that is
# not clean after the first repair rounds goes back to the floorplan
# instead of through the later, dearer rounds. The last iteration given
# is run too, so 16 ends the route before the second rip-up.
detailed_route \
  -output_drc $out.drc.rpt \
  -droute_end_iter 16 \
  -drc_report_iter_step 4 \
  -verbose 1

# --------------------------------------------------------------------------
# Violation check
# --------------------------------------------------------------------------
# Runs r20 and r21 left 6 violations after iteration 16 (five M4 wires at
# SRAM pin edges, one M3 short to a strap), down from 1,645 after the
# fourth iteration, and the floorplan of run r13 left 108,164 after the
# first. A route with up to 50 left goes on: the ECO stage routes their
# nets again, with its own changes (flow/eco_repair.tcl), and the eco_route
# check of make signoff fails on any violation that it leaves. A route
# with more goes back to the floorplan, and is kept beside the stage's
# output for inspection.
set violation_limit 50
set violations [drt::detailed_route_num_drvs]
if {![string is integer -strict $violations]} {
  error "detailed route: no violation count from the router"
}
puts "detailed route: $violations violations (limit $violation_limit)"
if {$violations > $violation_limit} {
  write_db $out.failed.odb
  error "detailed route: $violations violations remain, more than $violation_limit, see $out.drc.rpt"
}

write_db $::env(OUT)
