# ==========================================================================
# global_route.tcl
# Global routing, timing repair and incremental routing
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
load_corners
set out [file rootname $::env(OUT)]

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------
# Signals stay on M2 to M7 (M1 for pin access only). The clock tree was
# balanced with its wires estimated on M5, so clock nets are held to M5
# and its crossing layer M6. M8 and M9 belong to the grids.
set_routing_layers -signal M2-M7 -clock M5-M6

# Lower layers keep more room for the detailed router's pin access and
# detours than upper ones. A flat 0.25 left 1,440 overflows after five
# rounds of the first balanced placement, and these 89 (runs record r14).
# M6 is the only horizontal layer over the SRAMs, so it keeps its whole
# capacity: on the run r15 placement 0.10 on M6 and M7 left 30 overflows
# and none there left 9, all on M6 over bank 3 and on M2.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.00

# --------------------------------------------------------------------------
# SRAM clock rule
# --------------------------------------------------------------------------
# The tree builder gives its upper levels double spacing (CTS_NDR_*). The
# SRAM branch takes the same, at minimum width, since the kit's width
# tables allow no width between one track and five. The leaf nets stay on
# the default rule. While overflow remains, the global router drops a
# rule from one net at a time and starts its rounds again (GRT-0273). The
# detailed router still keeps every rule.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_spacing] eq "NULL"} {
  create_ndr -name clock_spacing -width {*1} -spacing {*2}
}
set ruled 0
set pending [list [$block findNet u_core/sram_clock]]
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setNonDefaultRule [$block findNonDefaultRule clock_spacing]
  incr ruled
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}
puts "global route: $ruled nets of the SRAM clock branch take clock_spacing"

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------
proc report_corners {label} {
  puts [format "global route: %-13s setup %7.1f ps at SS, TNS %9.1f ns, hold %7.1f ps at FF, TNS %8.1f ns" \
    $label [worst_slack -corner slow -max] [expr {[total_negative_slack -corner slow -max] / 1000}] \
    [worst_slack -corner fast -min] [expr {[total_negative_slack -corner fast -min] / 1000}]]
}

# Without -allow_congestion the router stops with GRT-0116 when any
# overflow remains after its rounds, so an overflowing route never reaches
# the detailed router. Five rounds are allowed because the last rounds of
# run r13 only traded overflow for detours (-146 ps after two rounds,
# -700 ps after twenty). A route that keeps a few overflows after five
# rounds gets one more try of 30 rounds, which the log reports as a miss
# of the five-round target, and overflow after that stops the stage.
if {[catch {
  global_route \
    -guide_file $out.guide \
    -congestion_iterations 5 \
    -congestion_report_file $out.congestion.rpt \
    -verbose
} message]} {
  puts "global route: overflow after 5 rounds ($message), 30 rounds follow"
  if {[file exists $out.congestion.rpt]} {
    file rename -force $out.congestion.rpt $out.congestion5.rpt
  }
  global_route \
    -guide_file $out.guide \
    -congestion_iterations 30 \
    -congestion_report_file $out.congestion.rpt \
    -verbose
}

estimate_parasitics -global_routing
report_corners "before repair"

# --------------------------------------------------------------------------
# Clock corrections on the global routes
# --------------------------------------------------------------------------
# The clock tree stage balanced its trees on estimated clock wires (M5
# resistance). On the routed wires of the run r21 stand-in the SRAM clock
# lead read 127.8 to 169.8 ps at SS against 90 to 120 ps, after 10.8 ps
# of spread on the estimates of its run r19 tree. The lead is therefore
# trimmed on the global routes (flow/clock_trees.tcl).
#
# The always-on tree of clk: the clock tree stage split it by area and
# balanced the areas' mean arrivals on estimated wires, but the repeaters
# that it then put on the long wires from the root to the strips' first
# buffers hid the east area from that balancing (run r23). The areas are
# balanced again here on the global routes, from the first buffer of each
# area, clkbuf_0_clk_regs and its copies, with the same delay buffers.
proc clk_area_roots {} {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_0_clk_regs(_(west|column|east))?$} [$inst getName]]} {
      dict set roots [always_on_area $inst] [$inst getName]
    }
  }
  if {[dict size $roots] == 0} {
    error "global route: no first buffer of the clk_regs tree"
  }
  return $roots
}

proc clk_area_means {corner} {
  set block [ord::get_db_block]
  set means [dict create]
  dict for {area name} [clk_area_roots] {
    set arrivals [lmap pin [sinks_below [$block findInst $name]] {clock_arrival [get_pins $pin] $corner}]
    dict set means $area [mean $arrivals]
  }
  return $means
}

proc balance_clk_areas {{step 18.0}} {
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set means [clk_area_means slow]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts "global route: clk areas round $round, mean arrival [dict map {area mean} $means {format %.1f $mean}] ps at SS"
    set changed [dict create]
    dict for {area name} [clk_area_roots] {
      set deficit [expr {$latest - [dict get $means $area]}]
      if {$deficit <= 0.75 * $step} continue
      set count [expr {max(1, round($deficit / $step))}]
      for {set i 0} {$i < $count} {incr i} {
        incr ::area_delays
        delay_before [list $name] u_clock_area_delay_gr$::area_delays clock_area_delayed_gr$::area_delays
        incr added
      }
      dict set changed $area $count
    }
    if {[dict size $changed] == 0} break
    estimate_parasitics -global_routing
    set after [clk_area_means slow]
    set steps [dict values [dict map {area count} $changed {
      expr {([dict get $after $area] - [dict get $means $area]) / $count}
    }]]
    set step [expr {max(10.0, [mean $steps])}]
  }
  set means [clk_area_means fast]
  puts "global route: clk areas at FF, mean arrival [dict map {area mean} $means {format %.1f $mean}] ps"
  return $added
}

# Delay buffers are made by the resizer in this stage. One made in the
# database (as flow/clock_trees.tcl makes them in the clock tree stage)
# while global routes are loaded crashed the router's callback in the next
# legalizing (SIGSEGV in grt::GlobalRouter::addDirtyNet), both in a trial
# of this stage and in a short reproduction on the run r23 clock tree. The
# resizer's insert_buffer needs the detailed placer set up, so the clock
# corrections come after the first legalizing of the stage (without it,
# SIGFPE in dpl::Opendp::pointOffMacro next to an SRAM).
proc delay_before {names buffer_name net_name} {
  set block [ord::get_db_block]
  set first [$block findInst [lindex $names 0]]
  set location [lmap value [$first getLocation] {microns $value}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [lmap name $names {get_pins $name/A}] \
    -location $location -buffer_name $buffer_name -net_name $net_name
  # insert_buffer appends a number to the names that it is given, so the
  # new buffer is found as the driver of the first load.
  foreach iterm [[[$first findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      if {[string match ${buffer_name}* [$buffer getName]]} {
        return $buffer
      }
    }
  }
  error "global route: no delay buffer $buffer_name in front of [lindex $names 0]"
}

# --------------------------------------------------------------------------
# Timing repair on the global routes
# --------------------------------------------------------------------------
# Slew and capacitance are repaired with margins of 20%. With none, the
# extracted parasitics of the run r21 route showed 2,843 pins over the
# slew limit at SS (up to 0.83 ns against 0.32 ns), and repair_design on
# them found 399 slew and 2 capacitance misses (run record r22, try 1).
proc repair_electrical {} {
  repair_design -slew_margin 20 -cap_margin 20
}

# New cells join their field before the placer sees them, and the nets of
# every moved cell are routed again.
proc legalize_and_route {label} {
  global out
  assign_new_cells
  global_route -start_incremental
  evict_top_cells
  legalize
  global_route -end_incremental -congestion_report_file $out.$label.rpt
  estimate_parasitics -global_routing
  report_corners "after $label"
}

# First round. Setup repair takes the worst 5% of the failing endpoints.
# On the run r19 routes the worst path (a bank address across the bus
# column) stood at -226.4 ps from move 72 to move 800 of a repair of the
# worst 20%, while the endpoint TNS fell from -60.8 ns to -19.0 ns by move
# 436, at about six seconds a move; the rest is left to the routed ECO. A
# cap on the moves (-max_iterations 300) crashed the tool as it stopped
# (abort in dbDatabase::commitEco, run r20).
repair_electrical
repair_timing -setup -setup_margin 10 -skip_gate_cloning -repair_tns 5 -max_passes 1 -verbose
repair_timing -hold -hold_margin 10 -verbose
legalize_and_route incremental

# Clock corrections on the legal placement and its routes. Their delay
# buffers are placed and routed before any further repair: the resizer
# stops with EST-0104 (inconsistent parasitics) while new nets have no
# global route (trial session of run r23).
report_sram_lead "global routes"
set delays [trim_sram_lead -global_routing]
puts "global route: $delays SRAM lead delay buffers"
set balanced [balance_clk_areas]
puts "global route: $balanced clk area delay buffers"
if {$delays + $balanced > 0} {
  legalize_and_route clocks
}

# A second round. Legalizing the first round's cells and routing them
# again took hold at FF from +10.0 ps to -58.5 ps (run r20), and the
# routed ECO cannot carry a hold repair at less than a whole detailed
# route (run record r22, try 2), so slew, capacitance and hold are
# repaired again here, hold with the margin that the detailed route
# needs, with the SRAM clocks where the corrections put them. The clock
# corrections moved setup by +40.6 ps in run r24 and -43.1 ps in run r25,
# so setup is repaired again first, as in the first round.
repair_electrical
repair_timing -setup -setup_margin 10 -skip_gate_cloning -repair_tns 5 -max_passes 1 -verbose
repair_timing -hold -hold_margin 15 -verbose
legalize_and_route incremental2
report_sram_lead "after the second round"
write_guides $out.guide

save_image -resolution 0.25 \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $out.congestion.png
report_corners "after repair"

connect_supplies
write_db $::env(OUT)
