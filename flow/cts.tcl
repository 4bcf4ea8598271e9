# ==========================================================================
# cts.tcl
# Clock trees, SRAM clock branch and timing repair
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
read_db $::env(IN)
load_corners
set db    [ord::get_db]
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M5-M6

# --------------------------------------------------------------------------
# Core clock gate and SRAM clock pins
# --------------------------------------------------------------------------
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
if {[llength $gates] != 1} {
  error "expected one core clock gate, found [llength $gates]"
}
set gate [lindex $gates 0]
set gated_net [[$gate findITerm GCLK] getNet]

# The wirelength-driven placer leaves the gate next to its enable's
# register. It is moved to the middle of the bus column, so that the
# trees of both fields and the SRAM branch start from the centre of the
# die, and legalized with the tree below.
lassign [band column] column_x0 column_y0 column_x1 column_y1
$gate setLocation [expr {($column_x0 + $column_x1) / 2}] [expr {($column_y0 + $column_y1) / 2}]
$gate setPlacementStatus PLACED

# The SRAMs leave the register tree, so that the tree builder neither
# balances them with the flops nor delays them to the flops' latency. They
# get a branch of their own below.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm clk]
    if {[$clock_pin getNet] ne $gated_net} {
      error "[$inst getName] is not clocked by the core clock gate"
    }
    $clock_pin disconnect
    lappend srams $inst
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off the register tree"

# --------------------------------------------------------------------------
# Register trees
# --------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# The always-on trees of clk and ring_clk serve the west strip, the bus
# column and the east strip; each of their buffers is made to serve one
# area (flow/clock_trees.tcl). Their mean arrivals are balanced below,
# once the clocks are propagated.
foreach tree {clk_regs ring_clk} {
  split_by_area [tree_root_net $tree]
}

# --------------------------------------------------------------------------
# SRAM branch
# --------------------------------------------------------------------------
# The SRAMs stand in columns, so each column of SRAM clock pins is a group
# with one buffer at its centre, and each SRAM has a leaf buffer in front
# of its clock pin. A root buffer next to the clock gate drives the group
# buffers. The tree builder is not used here: run a second time in one
# session it stops in its buffer characterization (CTS-0065).
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

lassign [$gate getLocation] gate_x gate_y
set root_net [odb::dbNet_create $block u_core/sram_clock]
set root [new_buffer BUFx16f_ASAP7_75t_L u_core/u_sram_clock_root $gated_net $root_net]
place_at $root $gate_x $gate_y

set columns {}
foreach inst $srams {
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [expr {$x / [dbu 10.0]}]
  dict lappend columns $key [list $inst $x $y]
}
set leaves {}
set index 0
foreach key [lsort -integer [dict keys $columns]] {
  set members [dict get $columns $key]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member inst x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_net [odb::dbNet_create $block u_core/sram_clock_group$index]
  set group [new_buffer BUFx12f_ASAP7_75t_L u_core/u_sram_clock_group$index $root_net $group_net]
  set macro_box [[lindex [lindex $members 0] 0] getBBox]
  set x [expr {$sum_x / [llength $members]}]
  set outward [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  place_at $group [expr {$x + $outward * [dbu 4.0]}] [expr {$sum_y / [llength $members]}]
  foreach member $members {
    lassign $member inst x y
    set macro [lindex [split [$inst getName] /] end-1]
    set leaf_net [odb::dbNet_create $block u_core/sram_clock_$macro]
    set leaf [new_buffer BUFx12f_ASAP7_75t_L u_core/u_sram_clock_$macro $group_net $leaf_net]
    place_at $leaf [expr {$x + $outward * [dbu 2.5]}] $y
    [$inst findITerm clk] connect $leaf_net
    dict set leaves [$inst getName] [$leaf getName]
  }
  puts "cts: SRAM group $index drives [llength $members] leaves"
  incr index
}

# The branch nets run up to 180 um. Repeaters go only where a net is
# longer than 150 um, the length at which a BUFx12f and its wire are
# fastest, so that the branch stays well ahead of the register trees.
repair_clock_nets -max_wire_length 150

# The functional SDC holds scan_en at 0 again, so it is freed as in
# load_corners.
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable
estimate_parasitics -placement

# The registers on the ports of clk stand in all three areas and must be
# clocked within 5% of the period of their mean, so the areas of the
# always-on tree of clk are balanced. The ring clock's port registers
# allow 500 ps, and its tree is left as split.
balance_areas [tree_root_net clk_regs]

# Delay buffers go in front of a buffer, next to it, and each adds about
# 18 ps at SS. Buffers below the clock gate take parser names, so that they
# join a field; those of the always-on tree take top-level names and stay
# on VDD.
set delays 0
set delay_step 18.0
proc delay_ahead {buffers count {prefix u_core/}} {
  global delays
  set first [[ord::get_db_block] findInst [lindex $buffers 0]]
  set location [lmap value [$first getLocation] {microns $value}]
  set loads [lmap name $buffers {get_pins $name/A}]
  for {set i 0} {$i < $count} {incr i} {
    incr delays
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name ${prefix}u_clock_delay_$delays -net_name ${prefix}clock_delayed_$delays
  }
}

# SRAM leaves are balanced to the latest leaf of the first measurement,
# which stays the target. Each early leaf takes the nearest whole number
# of delay buffers, and the next round mends what a round missed by more
# than half a buffer.
estimate_parasitics -placement
set latest ""
for {set round 0} {$round < 4} {incr round} {
  set times [dict map {sram leaf} $leaves {clock_arrival [get_pins $sram/clk] slow}]
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}[dict values $times]]
  }
  puts "cts: round $round, SRAM leaves at [lmap time [dict values $times] {format %.0f $time}] ps"
  set changed 0
  dict for {sram time} $times {
    set count [expr {round(($latest - $time) / $delay_step)}]
    if {$count > 0} {
      delay_ahead [list [dict get $leaves $sram]] $count
      incr changed
    }
  }
  if {$changed == 0} break
  estimate_parasitics -placement
}

# A delay buffer adds 18 to 23 ps, so the last few picoseconds are taken
# up by the size of each leaf buffer. A smaller leaf adds up to 26 ps, a
# larger one gains almost nothing, so the early leaves are brought up
# towards the rest. Leaves of one group load the same net, so a size is
# kept only where it lowers the variance of all SRAM arrivals.
# A new size drops the parasitics of the leaf's two nets, which are
# estimated again before each reading.
proc resize_leaf {leaf master} {
  replace_cell $leaf $master
  foreach pin {A Y} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $leaf/$pin]]
  }
}

proc sram_variance {} {
  set arrivals [sram_arrivals slow]
  set mean [mean $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + ($arrival - $mean) ** 2}]
  }
  return [expr {$sum / [llength $arrivals]}]
}
set leaf_sizes {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3}
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {sram leaf} $leaves {
    set inst [$block findInst $leaf]
    set best [[$inst getMaster] getName]
    set best_variance [sram_variance]
    foreach size $leaf_sizes {
      resize_leaf $leaf ${size}_ASAP7_75t_L
      set variance [sram_variance]
      if {$variance < $best_variance - 0.1} {
        set best ${size}_ASAP7_75t_L
        set best_variance $variance
      }
    }
    resize_leaf $leaf $best
  }
  estimate_parasitics -placement
  foreach corner {slow fast} process {SS FF} {
    set times [lmap arrival [sram_arrivals $corner] {format %.0f $arrival}]
    puts "cts: pass $pass, sized leaves at $times ps at $process"
  }
}

# Then the lead: a lead short of the target delays the register trees at
# their roots, one beyond it delays the SRAM branch at its root. Half a
# delay buffer's step either side is accepted.
set register_roots {}
foreach iterm [$gated_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $root} {
    lappend register_roots [$inst getName]
  }
}
# The always-on registers on clk must keep pace with the parser's, so
# their tree takes the same delay where it leaves the path to the clock
# gate.
proc upward {pin} {
  set path {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lappend path $net $pin
    if {$driver eq ""} break
    set inst [$driver getInst]
    set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [$pin getNet]
  }
  return $path
}
set gate_path [dict keys [upward [$gate findITerm CLK]]]
set always_on_flop ""
foreach inst [$block getInsts] {
  if {[string match u_bus/* [$inst getName]] && [is_register $inst]} {
    set always_on_flop $inst
    break
  }
}
set always_on_root ""
foreach {net pin} [upward [$always_on_flop findITerm CLK]] {
  if {$net in $gate_path} {
    set always_on_root [[$pin getInst] getName]
    break
  }
}
if {$always_on_root eq ""} {
  error "the always-on clock tree does not meet the path to the clock gate"
}
puts "cts: always-on register tree enters at $always_on_root"

# The step of a delay buffer is measured again after each round, since a
# buffer in front of the register roots drives more wire than one in the
# SRAM branch.
set target $::sram_clock_lead
set arrivals [sram_arrivals slow]
set lead [expr {[register_mean slow] - [mean $arrivals]}]
for {set round 0} {$round < 6 && abs($lead - $target) > $delay_step / 2} {incr round} {
  puts [format "cts: round %d, SRAM lead %.1f ps" $round $lead]
  set count [expr {max(1, round(abs($lead - $target) / $delay_step))}]
  if {$lead < $target} {
    delay_ahead $register_roots $count
    delay_ahead [list $always_on_root] $count {}
  } else {
    delay_ahead [list u_core/u_sram_clock_root] $count
  }
  estimate_parasitics -placement
  set arrivals [sram_arrivals slow]
  set previous $lead
  set lead [expr {[register_mean slow] - [mean $arrivals]}]
  set delay_step [expr {max(10.0, abs($lead - $previous) / $count)}]
}
puts "cts: $delays delay buffers in the clock trees"
foreach corner {slow fast} process {SS FF} {
  set arrivals [sram_arrivals $corner]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set lead [expr {[register_mean $corner] - [mean $arrivals]}]
  puts [format "cts: SRAM lead %.1f ps, spread %.1f ps at %s" $lead $spread $process]
}

# --------------------------------------------------------------------------
# Tree buffers by domain
# --------------------------------------------------------------------------
# Every buffer below the core clock gate belongs to the nearer field, and
# the trees of clk and ring_clk above it stay on VDD outside the fields.
proc field_groups {} {
  set block [ord::get_db_block]
  return [dict create west_field [$block findGroup PD_OPT_WEST] east_field [$block findGroup PD_OPT_EAST]]
}

proc nearest_field {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set distance inf
  foreach field {west_field east_field} {
    lassign [band $field] fx0 fy0 fx1 fy1
    set dx [expr {max(0, max($fx0 - $x, $x - $fx1))}]
    set dy [expr {max(0, max($fy0 - $y, $y - $fy1))}]
    if {$dx + $dy < $distance} {
      set distance [expr {$dx + $dy}]
      set best $field
    }
  }
  return $best
}

set groups [field_groups]
set pending [list $gated_net]
set joined 0
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
    if {[$inst getGroup] eq "NULL"} {
      [dict get $groups [nearest_field $inst]] addInst $inst
      incr joined
    }
    lappend pending [[$inst findITerm Y] getNet]
  }
}
puts "cts: $joined buffers of the gated tree joined a field"
evict_top_cells
legalize

# --------------------------------------------------------------------------
# Timing repair with propagated clocks
# --------------------------------------------------------------------------
# Shift hold is repaired and reported here with the functional SDC and
# scan_en free. Its hold checks are those of the shift SDC, since both set
# the same clocks, uncertainty and derates, time each scan port on its
# chain's clock, and hold does not depend on the period. A scan input
# without a hold check stops the stage, because the repair cannot see it.
# The shift SDC itself cannot be read over the functional one in
# one session, because scan_in[1] already has an input delay with a
# reference pin. It would also hold the clock gate's SE pin at 1, and
# OpenSTA passes no clock edge through a gate held open.
set scan_pins [get_ports scan_out*]
foreach pin [sta::all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend scan_pins $pin
  }
}

# A path query to every scan input at once crashed OpenSTA, so the
# slack is read pin by pin, with the scan output ports among them.
proc report_shift_hold {label} {
  global scan_pins
  if {$scan_pins eq ""} {
    error "no scan input found"
  }
  set worst inf
  set failing 0
  set unchecked {}
  foreach pin $scan_pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack > 1e20} {
      lappend unchecked [get_full_name $pin]
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  puts [format "cts: shift hold %.1f ps, %d of %d scan inputs and outputs failing, %s" \
    $worst $failing [llength $scan_pins] $label]
  puts [format "cts: ring chain hold %s ps from scan_in\[1\], %s ps at scan_out\[1\], %s" \
    [get_property [get_ports {scan_in[1]}] slack_min] \
    [get_property [get_ports {scan_out[1]}] slack_min] $label]
  if {$unchecked ne ""} {
    error "[llength $unchecked] scan inputs or outputs have no hold check, [lrange $unchecked 0 9]"
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_shift_hold "before repair"
# One pass over the failing endpoints bounds the time. On run r15 the
# unbounded repair ran 1,291 moves for 3 ps, and one pass on its detailed
# placement took 5 minutes for 88 ps.
repair_timing -setup -setup_margin 10 -skip_gate_cloning -repair_tns 20 -max_passes 1 -verbose
repair_timing -hold -hold_margin 10 -verbose
assign_new_cells
evict_top_cells
legalize

# Legalizing the hold buffers moves cells by up to 35 um, and on run r09
# took setup from -11 ps back to -124 ps, so setup is repaired once more
# on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_gate_cloning -repair_tns 20 -max_passes 1 -verbose
assign_new_cells
evict_top_cells
legalize
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
puts [format "cts: setup %.1f ps at SS, TNS %.1f ns, hold %.1f ps at FF, TNS %.1f ns" \
  [worst_slack -corner slow -max] [expr {[total_negative_slack -corner slow -max] / 1000}] \
  [worst_slack -corner fast -min] [expr {[total_negative_slack -corner fast -min] / 1000}]]
report_shift_hold "after repair"
report_clock_skew

connect_supplies
write_db $::env(OUT)
