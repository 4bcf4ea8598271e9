# ==========================================================================
# lib.tcl
# Band geometry and field membership shared by stages
# ==========================================================================

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Bands are kept on the block as "x0 y0 x1 y1" in database units.
proc set_band {name box} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block band_$name]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $block band_$name $box
}

proc band {name} {
  set property [odb::dbStringProperty_find [ord::get_db_block] band_$name]
  if {$property eq "NULL"} {
    error "band $name is not defined in this database"
  }
  return [$property getValue]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# --------------------------------------------------------------------------
# Slices of the parser
# --------------------------------------------------------------------------
# Registers and macros belong to a slice by name. A table's read logic
# joins the table: a logic cell that table registers reach, and that no
# other register of its module reaches without passing a register, goes
# with the table, so that a table's edge lies at its few read results.
# Other logic cells of a module that
# holds more than one slice join the slice of the nearest register or macro
# of that module that they feed, and logic that feeds none joins the
# nearest slice in either direction.
set ::slice_patterns {
  even_banks      {^u_core/u_store/u_bank[0246]/}
  odd_banks       {^u_core/u_store/u_bank[1357]/}
  price_srams     {^u_core/u_pricing/u_litp}
  trace_stores    {^u_core/u_backtrace/u_trace}
  sequence_stack  {^u_core/u_backtrace/u_stack}
  backtrace       {^u_core/u_backtrace/}
  intake          {^u_core/u_intake/}
  merge_target    {^u_core/u_merge_target/}
  merge_literal   {^u_core/u_merge_literal/}
  match_prices    {^u_core/u_pricing/(mlp|ofp|s0_mo_)}
  length_prices   {^u_core/u_pricing/llp}
  pricing         {^u_core/u_pricing/}
  location_table  {^u_core/u_store/(tab_|ahead_hot|look_|enter_|end_|loc_|cap_|pos_ahead)}
  free_rows       {^u_core/u_store/(free_|available)}
  window          {^u_core/u_store/(slot_|held_|s1_held|next_pick|request_)}
  store           {^u_core/u_store/}
  trace_write     {^u_core/(trace_|close_)}
  core            {^u_core/}
  bus             {^u_bus/}
  always_on       {^u_aon/}
}

# Table entries, whose read logic goes with them
set ::table_entries {^u_core/u_(pricing/(mlp|ofp|llp)|store/(tab_loc|tab_touched|ahead_hot))\\\[}
set ::table_slices {location_table match_prices length_prices}

# Modules whose logic cells are shared out between slices
set ::shared_modules {u_core u_core/u_store u_core/u_pricing}

# Slices in the east field. The location table and its free-row map have
# narrow ports and slack at placement, so they stand beside the backtrace,
# across the column from the merge networks.
set ::east_slices {odd_banks trace_stores sequence_stack backtrace location_table free_rows}

proc module_of {name} {
  set cut [string last / $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

proc is_logic_cell {inst} {
  return [regexp {^_[0-9]+_$} [lindex [split [$inst getName] /] end]]
}

# Returns a dict from instance name to slice.
proc core_slices {} {
  set block [ord::get_db_block]
  set slices {}
  set open {}
  set queue {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_logic_cell $inst] && [module_of $name] in $::shared_modules} {
      dict set open $name 1
      continue
    }
    foreach {slice pattern} $::slice_patterns {
      if {[regexp $pattern $name]} {
        dict set slices $name $slice
        if {[module_of $name] in $::shared_modules} {
          lappend queue $inst
        }
        break
      }
    }
  }

  # Logic that a register of its module outside the tables reaches
  set mixed {}
  set queue [lmap inst $queue {
    expr {[dict get $slices [$inst getName]] ni $::table_slices ? $inst : [continue]}
  }]
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set module [module_of [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set other_name [$neighbour getName]
          if {![dict exists $open $other_name] || [dict exists $mixed $other_name]} continue
          if {[module_of $other_name] ne $module} continue
          dict set mixed $other_name 1
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }

  # Then table read logic forward from the tables, the logic that feeds
  # each register or table cell backward, and the rest in both directions.
  # Nets with many pins (clock, reset, enables) would join unrelated logic
  # and are not followed.
  set seeds {}
  dict for {name slice} $slices {
    if {[module_of $name] in $::shared_modules} {
      lappend seeds [$block findInst $name]
    }
  }
  foreach direction {forward backward both} {
    if {$direction eq "forward"} {
      set queue [lmap inst $seeds {
        expr {[regexp $::table_entries [$inst getName]] ? $inst : [continue]}
      }]
    } else {
      set queue {}
      dict for {name slice} $slices {
        if {[module_of $name] in $::shared_modules} {
          lappend queue [$block findInst $name]
        }
      }
    }
    while {[llength $queue] > 0} {
      set next {}
      foreach inst $queue {
        set name [$inst getName]
        set slice [dict get $slices $name]
        set module [module_of $name]
        foreach iterm [$inst getITerms] {
          if {$direction eq "backward" && ![$iterm isInputSignal]} continue
          if {$direction eq "forward" && ![$iterm isOutputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          set pins [$net getITerms]
          if {[llength $pins] > 33} continue
          foreach other $pins {
            if {$direction eq "backward" && ![$other isOutputSignal]} continue
            if {$direction eq "forward" && ![$other isInputSignal]} continue
            set neighbour [$other getInst]
            set other_name [$neighbour getName]
            if {![dict exists $open $other_name] || [module_of $other_name] ne $module} continue
            if {$direction eq "forward" && [dict exists $mixed $other_name]} continue
            dict unset open $other_name
            dict set slices $other_name $slice
            lappend next $neighbour
          }
        }
      }
      set queue $next
    }
  }

  # Logic reached from no register of its module (constants, for one)
  foreach name [dict keys $open] {
    foreach {slice pattern} $::slice_patterns {
      if {[regexp $pattern $name]} {
        dict set slices $name $slice
        break
      }
    }
  }
  return $slices
}

proc east_field_insts {} {
  set block [ord::get_db_block]
  set members {}
  dict for {name slice} [core_slices] {
    if {$slice in $::east_slices} {
      lappend members [$block findInst $name]
    }
  }
  return $members
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc is_core_inst {inst} {
  return [string match u_core/* [$inst getName]]
}

# Macro arrangement
# Channels in front of macro pins get one M5 track (48 nm) for every four
# facing pins, and never less than 6 um.
proc channel_width {macros} {
  set pins 0
  foreach name $macros {
    set inst [[ord::get_db_block] findInst $name]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr pins
      }
    }
  }
  return [expr {max(6.0, $pins * 0.048 / 4)}]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc bank {n} {
  return u_core/u_store/u_bank$n/u_macro
}

# West field: the pricing column (bank 6 over both literal price SRAMs)
# at the field's west edge, the stack of banks 0, 2 and 4, and the merge
# channel against the bus column. All pins face east.
proc west_channels {} {
  return [dict create \
    pricing [channel_width [list [bank 6] u_core/u_pricing/u_litp0/u_macro u_core/u_pricing/u_litp1/u_macro]] \
    merge   [channel_width [list [bank 0] [bank 2] [bank 4]]]]
}

proc west_min_width {} {
  set bank_width [lindex [macro_size [bank 0]] 0]
  set channels [west_channels]
  return [expr {2 * $bank_width + [dict get $channels pricing] + [dict get $channels merge]}]
}

# East field: the register channel against the bus column, the stack of
# banks 1, 3 and 5 facing it, then bank 7 over both trace stores (back to
# back) and the sequence stack, and the backtrace channel at the east edge.
# The register channel holds the location table beside the pins of banks
# 1, 3 and 5, so it is sized for those pins like any other channel.
proc east_channels {} {
  set trace0 u_core/u_backtrace/u_trace0/u_macro
  set trace1 u_core/u_backtrace/u_trace1/u_macro
  set stack  u_core/u_backtrace/u_stack/u_macro
  return [dict create \
    register  [channel_width [list [bank 1] [bank 3] [bank 5]]] \
    bank      [channel_width [list [bank 7] $trace1]] \
    backtrace [channel_width [list $trace0 $stack]]]
}

proc east_min_width {} {
  set bank_width [lindex [macro_size [bank 1]] 0]
  set trace_width [lindex [macro_size u_core/u_backtrace/u_trace0/u_macro] 0]
  set channels [east_channels]
  return [expr {[dict get $channels register] + $bank_width + [dict get $channels bank] \
    + max($bank_width, 2 * $trace_width) + [dict get $channels backtrace]}]
}

# Supplies
# add_global_connection -region leaves region cells on the first rule's
# net without an error, so field cells are moved to VDD_OPT one by one.
proc connect_supplies {} {
  set block [ord::get_db_block]
  foreach name {VDD VDD_OPT VSS} {
    if {[$block findNet $name] eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
    }
  }
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect

  set switched [$block findNet VDD_OPT]
  set moved 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm connect $switched
            incr moved
          }
        }
      }
    }
  }
  puts "supplies: $moved power pins on VDD_OPT"
}

# Timing views at the slow corner
# The SRAM clock branch leads the registers by 90 to 120 ps at SS. The
# middle of that window stands in for it before the tree is built.
set ::sram_clock_lead 105

proc load_timing {{ideal 1}} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {L R SL} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
      read_liberty $file
    }
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_sdc $::env(SDC)
  free_scan_enable

  # Until the tree is built, the SRAM branch's lead over the registers is
  # modelled on the macros' clock pins, so that bank reads gain it and
  # every SRAM input loses it, as they will on the real tree.
  if {$ideal} {
    set macros [get_cells -hierarchical * -filter "ref_name=~fakeram*"]
    set_clock_latency -$::sram_clock_lead [get_pins -of_objects $macros -filter "name==clk"]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um, against 19 on M5,
  # where the tree will run.
  set_wire_rc -clock -layer M5
}

# Timing views at the slow and fast corners, for the clock tree and after.
# Setup is judged at the slow corner and hold at both.
proc load_corners {} {
  define_corners slow fast
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach corner {slow fast} process {SS FF} {
    foreach vt {L R SL} {
      foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${process}_nldm_*.lib*]] {
        read_liberty -corner $corner $file
      }
    }
    foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
  read_sdc $::env(SDC)
  free_scan_enable
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The functional SDC holds scan_en at 0, and the resizer leaves a constant
# net alone, so the enable trees would stay unbuffered and the shift paths
# without hold repair. The flow therefore leaves scan_en free.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Clock arrival at a pin in ps, midway between its early and late arrival
# at one corner
proc clock_arrival {pin corner} {
  # Arrivals are read off the timing graph, which a slack query brings up
  # to date.
  worst_slack -max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [split [$path tag] " "] 1] ne $corner} continue
      lappend times [$path arrival]
    }
    $paths finish
  }
  if {$times eq {}} {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Clock port of a clock net, traced back through tree buffers and the
# core clock gate
proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "clock net [$net getName] not traced to a port"
}

# New cells
# Buffers that the resizer adds join no group. One driven from the parser
# joins the field it stands in (or the nearer one), and any other stays
# on VDD outside the fields.
proc assign_new_cells {} {
  set block [ord::get_db_block]
  set groups {}
  foreach field {west_field east_field} name {PD_OPT_WEST PD_OPT_EAST} {
    dict set groups $field [$block findGroup $name]
  }
  # A buffer driven from another new buffer is judged once its driver has
  # joined, so the cells are visited again until none joins.
  set joined 0
  for {set pass_joined 1} {$pass_joined > 0} {} {
    set pass_joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
      if {[is_core_inst $inst]} {
        set parser 1
      } elseif {[string first / [$inst getName]] >= 0} {
        # A cell of u_aon or u_bus (the clamps among them) is always-on,
        # whatever drives it.
        continue
      } else {
        set parser 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL"} continue
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [is_core_inst [$driver getInst]]} {
              set parser 1
            }
          }
        }
      }
      if {!$parser} continue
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
      [dict get $groups $best] addInst $inst
      # The power intent places cells by name, so a buffer that joins a
      # field takes the parser's prefix. The resizer reuses some names (split,
      # for one), so a name already taken gets a number.
      if {![is_core_inst $inst]} {
        set name "u_core/[$inst getName]"
        for {set n 1} {[$block findInst $name] ne "NULL"} {incr n} {
          set name "u_core/[$inst getName]_$n"
        }
        if {![$inst rename $name]} {
          error "[$inst getName] cannot take the parser's prefix"
        }
      }
      incr joined
      incr pass_joined
    }
  }
  puts "groups: $joined new cells joined a field"
}

# Always-on cells
# The placer keeps field cells inside their field but lets always-on cells
# drift into it. Each such cell is moved just past the nearer side edge of
# its field, so that legalizing finds it a VDD row close by.
# Given a list, only those cells are moved.
proc evict_top_cells {{insts {}}} {
  set block [ord::get_db_block]
  set moved 0
  if {$insts eq {}} {
    set insts [$block getInsts]
  }
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach field {west_field east_field} {
      lassign [band $field] fx0 fy0 fx1 fy1
      if {$x < $fx0 || $x > $fx1 || $y < $fy0 || $y > $fy1} continue
      set width [[$inst getMaster] getWidth]
      if {$x - $fx0 < $fx1 - $x} {
        $inst setLocation [expr {$fx0 - $width - [dbu 1.2]}] $y
      } else {
        $inst setLocation [expr {$fx1 + [dbu 1.2]}] $y
      }
      incr moved
    }
  }
  puts "groups: $moved always-on cells moved out of the fields"
}

# Legalizing
# The detailed placer legalizes the cells of a group (a field) with an
# algorithm of its own, which moves cells that were already legal: in run
# r18 the first legalization of the detailed placement stage moved 17,474
# cells, 5,653 of them by more than 5 um, to put 7,458 new ones, and piled
# them against the field and macro edges, where 52 bins of 5 um reached 80%
# of their rows or more (against 0.43 to 0.59 in the same bins before). A
# window of 50 um from that run, routed alone, left 228 violations per
# bin above 80% after the first iteration of detailed routing and 30 to 50
# in bins of 40 to 70% (run record r19, section 1). The fields are
# therefore legalized without groups: one pass over every cell, in which
# the placer keeps the legal ones where they stand, and then one pass for
# each field and one for the always-on cells, each moving only the cells
# that the first pass left outside their area, with every other cell
# locked and hard blockages over the rest of the die. On the same
# database this moved 1,956 cells more than 5 um, 30,400 um in all
# against 81,468 um, and left 25 such bins.
proc clamp {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set dx [expr {max(0, $x0 - [$box xMin]) - max(0, [$box xMax] - $x1)}]
  set dy [expr {max(0, $y0 - [$box yMin]) - max(0, [$box yMax] - $y1)}]
  if {$dx != 0 || $dy != 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  }
}

# The area of a cell: west, east (its field group) or top (no group)
proc home_area {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return top
  }
  return [dict get {PD_OPT_WEST west PD_OPT_EAST east} [$group getName]]
}

proc in_area {inst area} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west [inside [band west_field] $x $y]
  set east [inside [band east_field] $x $y]
  switch $area {
    west {return $west}
    east {return $east}
    top {return [expr {!$west && !$east}]}
  }
}

proc legalize {} {
  set block [ord::get_db_block]
  set home [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      dict set home [$inst getName] [home_area $inst]
    }
  }
  # The field groups are taken apart for the placer and made again after.
  # A region box cannot be removed, so the field regions keep their
  # outlines.
  set fields {}
  foreach name {PD_OPT_WEST PD_OPT_EAST} {
    set group [$block findGroup $name]
    set region [$group getRegion]
    set members [$group getInsts]
    foreach inst $members {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    lappend fields $name $region $members
  }

  # A cell that finds its neighbourhood full must be free to move far
  # along its rows.
  detailed_placement -max_displacement {3000 32}

  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx0 dy0 dx1 dy1
  lassign [band west_field] wx0 wy0 wx1 wy1
  lassign [band east_field] ex0 ey0 ex1 ey1
  foreach area {west east top} {
    set strays [dict create]
    dict for {name where} $home {
      if {$where ne $area} continue
      set inst [$block findInst $name]
      if {![in_area $inst $area]} {
        dict set strays $name $inst
      }
    }
    puts "legalize: [dict size $strays] cells of the $area area placed outside it"
    if {[dict size $strays] == 0} continue
    # The placer's search for a free site never starts from a cell that
    # lies across the edge of its area: each stray first moves wholly
    # inside its field, or just past the nearer side of a field for an
    # always-on cell.
    switch $area {
      west {
        set open [list $wx0 $wy0 $wx1 $wy1]
        set boxes [list [list $dx0 $dy0 $wx0 $dy1] [list $wx1 $dy0 $dx1 $dy1] \
          [list $wx0 $dy0 $wx1 $wy0] [list $wx0 $wy1 $wx1 $dy1]]
      }
      east {
        set open [list $ex0 $ey0 $ex1 $ey1]
        set boxes [list [list $dx0 $dy0 $ex0 $dy1] [list $ex1 $dy0 $dx1 $dy1] \
          [list $ex0 $dy0 $ex1 $ey0] [list $ex0 $ey1 $ex1 $dy1]]
      }
      top {
        set open {}
        set boxes [list [list $wx0 $wy0 $wx1 $wy1] [list $ex0 $ey0 $ex1 $ey1]]
      }
    }
    dict for {name inst} $strays {
      if {$open ne {}} {
        clamp $inst {*}$open
      }
    }
    if {$area eq "top"} {
      evict_top_cells [dict values $strays]
    }
    set blockages {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [dict exists $strays [$inst getName]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement -max_displacement {3000 32}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
  }

  foreach {name region members} $fields {
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
  set left 0
  dict for {name where} $home {
    if {![in_area [$block findInst $name] $where]} {
      incr left
    }
  }
  if {$left > 0} {
    error "legalize: $left cells outside their area"
  }
}
