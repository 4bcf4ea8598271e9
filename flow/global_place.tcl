# ==========================================================================
# global_place.tcl
# Global placement within the power domain regions
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
load_timing

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Wirelength-driven only, so that CI stays short. At this size a timing-
# driven pass takes about 18 minutes and diverged in the dense west field,
# so timing repair is done in the detailed placement stage.
global_placement -density 0.70

evict_top_cells
legalize
check_placement

connect_supplies

write_db $::env(OUT)
