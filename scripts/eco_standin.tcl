# ==========================================================================
# eco_standin.tcl
# Stand-in for the ECO stage's database: the detailed route's database
# with the ECO's threshold swaps, no net routed again
# ==========================================================================

# Rebuilds the final layout's source database of run r26, whose figures
# runs/signoff.csv records, from that run's detailed route and swap file.
# The ECO stage (flow/eco.tcl) writes its own database, with any violation
# that its incremental route leaves, and the final stage reads that one.
# This script applies the swap file of the ECO's choose step as the repair
# session does (flow/eco_repair.tcl) and keeps every wire of the detailed
# route, its violations included, and writes no violation count, so the
# eco_route check of make signoff fails on its database. Run record r26,
# section 5, made its stand-in so:
#
#   IN=build/flow/12_detail_route.odb SWAPS=build/flow/13_eco.swaps \
#     OUT=build/flow/13_eco.odb openroad -exit -no_init scripts/eco_standin.tcl
#
# after which 'make signoff' runs from the final stage on.

foreach name {IN SWAPS OUT} {
  if {![info exists ::env($name)]} {
    error "eco_standin: $name is not set"
  }
}
source [file join [file dirname [info script]] .. flow lib.tcl]
read_db $::env(IN)
set block [ord::get_db_block]

set channel [open $::env(SWAPS)]
set swapped 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  if {[llength $line] != 2} {
    error "eco_standin: cannot read the swap line '$line'"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_standin: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel
if {$swapped == 0} {
  error "eco_standin: no swap in $::env(SWAPS)"
}
puts "eco_standin: $swapped cells swapped to SLVT, no net routed again"

connect_supplies
write_db $::env(OUT)
