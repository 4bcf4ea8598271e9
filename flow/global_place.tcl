# ==========================================================================
# global_place.tcl
# Scan flops, global placement and scan chains
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
set db    [ord::get_db]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
# No ASAP7 scan flop has the pins of a plain flop, so the instance cannot
# swap its master. Each DFFHQN is made again as the SDFH of its size and
# threshold, under its own name and in its own group. Both have only QN,
# so the functional data keeps its polarity.
set scan_enable [$block findNet scan_en]

# The parser's flops take the enable from a buffer inside their own field,
# so that the enable's repair tree stays on VDD_OPT rows.
set field_enable {}
foreach name {PD_OPT_WEST PD_OPT_EAST} side {west east} {
  set group  [$block findGroup $name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] u_core/u_scan_enable_$side]
  set net    [odb::dbNet_create $block u_core/scan_enable_$side]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  $group addInst $buffer
  dict set field_enable $name $net
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  if {$group ne "NULL"} {
    $group addInst $flop
    [$flop findITerm SE] connect [dict get $field_enable [$group getName]]
  } else {
    [$flop findITerm SE] connect $scan_enable
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
load_timing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Routability-driven, not timing-driven: at this size a timing-driven pass
# takes about 18 minutes and diverged in the dense west field, so timing
# repair is done in the detailed placement stage. On the floorplan of run
# r13 a target density of 0.70 packed the west field until global routing
# overflowed there. On the balanced fields (about 45% of their rows in
# cells) 0.62 still left rows empty and packed the rest: the run r17
# placement, routed globally in 5 rounds, overflowed 96 times and read
# -213.9 ps after detailed placement. At 0.55 the same netlist and
# floorplan overflowed 11 times, read -96.1 ps and routed in 2.6% less
# wire. At 0.50 the placer diverged (GPL-0305).
#
# The density penalty grows by at most 4% an iteration instead of 5%.
# With the lead-read arrival store (run r24) the placer diverged at the
# stock step (GPL-0307, iteration 760, after its routability rounds had
# reverted to their least congested snapshot); at 1.04 it converged to
# 1,041,712 um of legalized wire and at 1.03 to 1,085,397 um.
global_placement -density 0.55 -routability_driven -max_phi_coef 1.04

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_chains.tcl]

assign_new_cells
evict_top_cells
legalize
check_placement

connect_supplies

write_db $::env(OUT)
