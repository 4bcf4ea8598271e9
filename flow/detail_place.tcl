# ==========================================================================
# detail_place.tcl
# Electrical and setup repair, legal placement
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
load_timing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that the outside
# driver and load meet one known cell next to the pin.
buffer_ports

# Synthesis leaves one tie cell for each module's constants, so in run r16
# one TIELO drove 656 SRAM pins across every bank, and two more drove 127
# and 91 gate and SRAM pins; the router saw a 657-pin net along the bank
# edges. Each constant pin gets a tie cell of its own beside it, named in
# its load's module, so that it joins the load's field and supply.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H
                     TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H
                     TIELOx1_ASAP7_75t_SL L TIEHIx1_ASAP7_75t_SL H} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  if {$lib_cell eq ""} {
    error "detail place: no library cell $cell"
  }
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$port
}
set shared_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
    incr shared_ties
  }
}
if {$shared_ties > 0} {
  error "detail place: $shared_ties tie cells still drive more than one pin"
}

estimate_parasitics -placement
repair_design
assign_new_cells
evict_top_cells
legalize

# --------------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------------
# Clocks stay ideal until the tree is built. Gate cloning is left out,
# so that every new cell is a buffer whose field follows its driver.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -setup_margin 20 -skip_gate_cloning -verbose
assign_new_cells
evict_top_cells
legalize

# On the run r15 placement the first repair ended at -217 ps after
# legalizing, and one more pass over the legal placement reached -147 ps
# in five minutes.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_gate_cloning -max_passes 1 -verbose
assign_new_cells
evict_top_cells
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

connect_supplies

# Every cell on its grid
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VDD_OPT VSS} {
  check_power_grid -net $net
}

write_db $::env(OUT)
