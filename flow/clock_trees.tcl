# ==========================================================================
# clock_areas.tcl
# Always-on clock trees split by area
# ==========================================================================

# Sourced by flow/cts.tcl. The always-on registers stand in three areas
# outside the fields: the west strip, the bus column and the east strip.
# The tree builder clusters their clock pins without regard to the fields
# between those areas, so some of its buffers drove sinks in two areas,
# and a buffer that it had put in a field was pushed out to the field's
# nearer edge. On the run r21 stand-in the east strip's sequence port
# registers hung on a column buffer with 110 um of wire over the east
# field, column registers took their clock out to the west strip and back
# (about 270 um), and the ring clock's west leaves ran 135 um from the
# column to their sinks (TT slew 158.7 ps against 60 ps; run record r22,
# section 5).
#
# split_by_area rebuilds such a tree in place. Bottom-up, each buffer
# whose loads lie in more than one area keeps the loads of its largest
# area and gets a copy, on the same input net, for each other area, so
# that every buffer drives one area and every sink keeps its number of
# buffers from the root. A buffer that stands outside the area of its
# loads moves to their centre. A net whose driver stands in one strip and
# whose load stands in the other gets a relay buffer in the column. The
# only long wires left are then those from the root's area to the other
# areas' first buffers, each with one load.

# The area of an always-on cell: west strip, column or east strip, by the
# x of its centre
proc always_on_area {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [band west_field] wx0 - - -
  lassign [band east_field] - - ex1 -
  if {$x < $wx0} {
    return west
  }
  if {$x > $ex1} {
    return east
  }
  return column
}

proc is_tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_area {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::buffer_area [$inst getName]]} {
    return [dict get $::buffer_area [$inst getName]]
  }
  return [always_on_area $inst]
}

proc load_centre {loads} {
  set sx 0.0
  set sy 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Bottom-up split of the subtree below a tree buffer. Returns nothing;
# ::buffer_area holds the area of every buffer handled.
proc split_subtree {inst} {
  set block [ord::get_db_block]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [net_loads $out] {
    set child [$iterm getInst]
    if {[is_tree_buffer $child]} {
      split_subtree $child
    }
  }
  set groups [dict create]
  foreach iterm [net_loads $out] {
    dict lappend groups [load_area $iterm] $iterm
  }
  if {[dict size $groups] == 0} {
    error "clock areas: [$inst getName] drives nothing"
  }
  # The largest group stays, and of equal ones that of the buffer's own
  # area.
  set own [always_on_area $inst]
  set keep ""
  dict for {area loads} $groups {
    set size [llength $loads]
    if {$keep eq "" || $size > [llength [dict get $groups $keep]] ||
        ($size == [llength [dict get $groups $keep]] && $area eq $own)} {
      set keep $area
    }
  }
  set input [[$inst findITerm A] getNet]
  dict for {area loads} $groups {
    if {$area eq $keep} continue
    set name [$inst getName]_$area
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block [$out getName]_$area]
    $net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    place_centred $clone {*}[load_centre $loads]
    dict set ::buffer_area $name $area
    incr ::area_copies
    puts "clock areas: [$inst getName] copied for the $area area ([llength $loads] loads)"
  }
  dict set ::buffer_area [$inst getName] $keep
  if {$own ne $keep} {
    place_centred $inst {*}[load_centre [dict get $groups $keep]]
    incr ::area_moves
    puts "clock areas: [$inst getName] moved to its loads in the $keep area"
  }
}

# A relay in the column for each load in the strip opposite its driver
proc relay_strips {nets} {
  set block [ord::get_db_block]
  lassign [band column] cx0 - cx1 -
  set relays 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set from [always_on_area $driver]
    if {$from eq "column"} continue
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set to [always_on_area $inst]
      if {$to eq "column" || $to eq $from} continue
      set name [$inst getName]_relay
      set relay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
      set relay_net [odb::dbNet_create $block [$net getName]_relay]
      $relay_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $relay_net
      [$relay findITerm A] connect $net
      [$relay findITerm Y] connect $relay_net
      lassign [load_centre [list $iterm]] - y
      place_centred $relay [expr {($cx0 + $cx1) / 2.0}] $y
      incr relays
      puts "clock areas: relay $name in the column"
    }
  }
  return $relays
}

# The net that the tree builder rooted a tree at: the input of its first
# buffer, clkbuf_0_TREE
proc tree_root_net {tree} {
  set root [[ord::get_db_block] findInst clkbuf_0_$tree]
  if {$root eq "NULL"} {
    error "clock areas: no root buffer of the $tree tree"
  }
  return [[$root findITerm A] getNet]
}

# Split the tree below the loads of root_net. Returns the nets of the
# rebuilt tree.
proc split_by_area {root_net} {
  set ::buffer_area [dict create]
  set ::area_copies 0
  set ::area_moves 0
  foreach iterm [net_loads $root_net] {
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      split_subtree $inst
    }
  }
  set nets [list $root_net]
  set pending [list $root_net]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set below [[$inst findITerm Y] getNet]
        lappend nets $below
        lappend pending $below
      }
    }
  }
  set relays [relay_strips $nets]
  puts "clock areas: [$root_net getName]: $::area_copies copies, $::area_moves moves, $relays relays"
  return $nets
}

# The first buffer of each area below root_net
proc area_roots {root_net} {
  set roots [dict create]
  foreach iterm [net_loads $root_net] {
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      dict lappend roots [always_on_area $inst] $inst
    }
  }
  return $roots
}

# Registers below a buffer
proc sinks_below {inst} {
  set pins {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {[is_tree_buffer $load]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc area_means {root_net corner} {
  set means [dict create]
  dict for {area roots} [area_roots $root_net] {
    set sum 0.0
    set count 0
    foreach root $roots {
      foreach name [sinks_below $root] {
        set sum [expr {$sum + [clock_arrival [get_pins $name] $corner]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set means $area [expr {$sum / $count}]
    }
  }
  return $means
}

# A delay buffer in front of the input A of each named buffer, all on one
# new net, placed at the first one. It is made in the database rather than
# by insert_buffer, whose own legalizing crashed next to an SRAM (SIGFPE
# in dpl::Opendp::pointOffMacro, trial session of run r23); the stage
# legalizes it with the other new cells.
proc delay_before {names buffer_name net_name} {
  set block [ord::get_db_block]
  set first [$block findInst [lindex $names 0]]
  set input [[$first findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach name $names {
    set pin [[$block findInst $name] findITerm A]
    if {[$pin getNet] ne $input} {
      error "clock areas: $name does not share the input of [lindex $names 0]"
    }
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  lassign [$first getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Areas whose registers are clocked early take delay buffers in front of
# their first buffers, so that the mean arrivals of the areas meet at the
# slow corner. A delay buffer's step is measured after each round; an area
# within three quarters of a step of the latest is left, since one more
# buffer would overshoot. Needs propagated clocks and estimated
# parasitics.
proc balance_areas {root_net {step 18.0}} {
  set label [$root_net getName]
  for {set round 0} {$round < 4} {incr round} {
    set means [area_means $root_net slow]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts "clock areas: $label round $round, mean arrival by area [dict map {area mean} $means {format %.1f $mean}] ps at SS"
    set changed [dict create]
    dict for {area roots} [area_roots $root_net] {
      set deficit [expr {$latest - [dict get $means $area]}]
      if {$deficit <= 0.75 * $step} continue
      set count [expr {max(1, round($deficit / $step))}]
      set names [lmap inst $roots {$inst getName}]
      for {set i 0} {$i < $count} {incr i} {
        incr ::area_delays
        set names [list [[delay_before $names u_clock_area_delay_$::area_delays \
          clock_area_delayed_$::area_delays] getName]]
      }
      dict set changed $area $count
    }
    if {[dict size $changed] == 0} break
    estimate_parasitics -placement
    set after [area_means $root_net slow]
    set steps [dict values [dict map {area count} $changed {
      expr {([dict get $after $area] - [dict get $means $area]) / $count}
    }]]
    set step [expr {max(10.0, [mean $steps])}]
  }
  set means [area_means $root_net slow]
  puts [format "clock areas: %s balanced, mean arrival by area %s ps at SS, delay step %.1f ps" $label \
    [dict map {area mean} $means {format %.1f $mean}] $step]
}
set ::area_delays 0

# --------------------------------------------------------------------------
# SRAM clock lead
# --------------------------------------------------------------------------
# The SRAM branch (flow/cts.tcl) leads the parser's registers by the
# specification's 90 to 120 ps at SS, aimed at ::sram_clock_lead. The
# lead is the mean clock arrival of the parser's registers less an SRAM's.

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc register_mean {corner} {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_core/* $name] || [string match */u_macro/* $name]} continue
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc sram_arrivals {corner} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */u_macro/clk] {
    lappend arrivals [clock_arrival $pin $corner]
  }
  return $arrivals
}

proc report_sram_lead {label} {
  foreach corner {slow fast} process {SS FF} {
    set registers [register_mean $corner]
    set leads [lmap arrival [sram_arrivals $corner] {expr {$registers - $arrival}}]
    puts [format "sram lead: %s, %.1f to %.1f ps (spread %.1f ps) at %s" $label \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
      [expr {[tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads]}] $process]
  }
}

# Each SRAM whose lead at SS exceeds the target by more than half a step
# takes a delay buffer in front of its leaf buffer, in rounds of one
# buffer, with the step measured after each round; the new buffer joins
# the field of its SRAM like the leaf. A lead short of the target is
# reported and left: taking delay out of the branch would need a new
# branch. parasitics is the argument of estimate_parasitics.
proc sram_leads {} {
  set registers [register_mean slow]
  set leads [dict create]
  foreach pin [get_pins -hierarchical */u_macro/clk] {
    dict set leads [get_full_name $pin] [expr {$registers - [clock_arrival $pin slow]}]
  }
  return $leads
}

proc trim_sram_lead {parasitics {step 18.0}} {
  set added 0
  for {set round 0} {$round < 5} {incr round} {
    set leads [sram_leads]
    set trimmed {}
    dict for {name lead} $leads {
      if {$lead <= $::sram_clock_lead + $step / 2} continue
      set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] 0]
      set leaf_name [get_full_name [get_cells -of_objects $driver]]
      incr ::sram_lead_delays
      delay_before [list $leaf_name] u_core/u_sram_lead_delay_$::sram_lead_delays \
        u_core/sram_lead_delayed_$::sram_lead_delays
      lappend trimmed $name
      incr added
    }
    puts [format "sram lead: round %d, %d SRAMs take a delay buffer (step %.1f ps)" $round [llength $trimmed] $step]
    if {$trimmed eq {}} break
    estimate_parasitics $parasitics
    set after [sram_leads]
    set steps [lmap name $trimmed {expr {[dict get $leads $name] - [dict get $after $name]}}]
    set step [expr {max(10.0, [mean $steps])}]
  }
  dict for {name lead} [sram_leads] {
    if {$lead < 90.0} {
      puts [format "sram lead: %s leads by %.1f ps, under 90 ps, left" $name $lead]
    }
  }
  return $added
}
set ::sram_lead_delays 0
