# ==========================================================================
# detail_place.tcl
# Electrical repair and legal placement
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
load_timing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
repair_design
assign_new_cells
evict_top_cells
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Every cell on its grid
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VDD_OPT VSS} {
  check_power_grid -net $net
}

write_db $::env(OUT)
