# ==========================================================================
# global_route.tcl
# Global routing on M2 to M7
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
load_corners
set out [file rootname $::env(OUT)]

# Signals stay on M1 to M7, with M1 for pin access only, and the clock
# trees on M4 to M7. M8 and M9 belong to the grids.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route \
  -guide_file $out.guide \
  -congestion_iterations 20 \
  -congestion_report_file $out.congestion.rpt \
  -allow_congestion \
  -verbose

save_image -resolution 0.25 \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $out.congestion.png

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT)
