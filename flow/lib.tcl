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

# East field members: the backtrace, the odd arrival banks, and every
# register whose data net joins it to odd banks alone.
proc east_field_insts {} {
  set block [ord::get_db_block]
  set members {}
  set odd {}
  foreach bank {1 3 5 7} {
    set macro [$block findInst u_core/u_store/u_bank$bank/u_macro]
    if {$macro eq "NULL"} {
      error "arrival bank $bank not found"
    }
    dict set members [$macro getName] $macro
    dict set odd [$macro getName] 1
  }
  foreach inst [$block getInsts] {
    if {[string match u_core/u_backtrace/* [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  foreach name [dict keys $odd] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] eq "clk"} continue
      set registers {}
      set others 0
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[dict exists $odd [$inst getName]]} continue
        if {[is_register $inst]} {
          lappend registers $inst
        } else {
          incr others
        }
      }
      if {$others == 0 && [llength $registers] == 1} {
        set register [lindex $registers 0]
        dict set members [$register getName] $register
      }
    }
  }
  return [dict values $members]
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
# Wires from the pins of banks 1, 3 and 5 run straight across the column
# and turn on its far side, so their channel is the least one.
proc east_channels {} {
  set trace0 u_core/u_backtrace/u_trace0/u_macro
  set trace1 u_core/u_backtrace/u_trace1/u_macro
  set stack  u_core/u_backtrace/u_stack/u_macro
  return [dict create \
    register  [channel_width {}] \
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
  set joined 0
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
    incr joined
  }
  puts "groups: $joined new cells joined a field"
}

# Always-on cells
# The placer keeps field cells inside their field but lets always-on cells
# drift into it. Each such cell is moved just past the nearer side edge of
# its field, so that legalizing finds it a VDD row close by.
proc evict_top_cells {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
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
# The detailed placer swaps the cells of a region at random, a hundred
# times per cell, and copies the region's member list on every swap, so
# its run time grows with the square of the region's size. With one
# region a field, the west field took six minutes. For the placer, each
# field's cells are therefore split by location into stripes of 32 rows,
# each a region of its own, and put back into their field's group after.
# A region box cannot be removed, so the field group is destroyed and
# made again, and the field regions keep their outlines.

# The placer's search for a free site never starts from a cell that lies
# across the west edge of its region: it pushes the cell outward and then
# fails. Every cell is therefore moved wholly inside its stripe first.
proc clamp {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set dx [expr {max(0, $x0 - [$box xMin]) - max(0, [$box xMax] - $x1)}]
  set dy [expr {max(0, $y0 - [$box yMin]) - max(0, [$box yMax] - $y1)}]
  if {$dx != 0 || $dy != 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  }
}

proc legalize {} {
  set block [ord::get_db_block]
  set stripe_height [expr {32 * [dbu 0.27]}]
  set fields {}
  foreach field {west_field east_field} name {PD_OPT_WEST PD_OPT_EAST} {
    set group [$block findGroup $name]
    set region [$group getRegion]
    lassign [band $field] x0 y0 x1 y1
    set count [expr {int(ceil(double($y1 - $y0) / $stripe_height))}]
    set stripes {}
    for {set i 0} {$i < $count} {incr i} {
      set stripe [odb::dbRegion_create $block ${name}_$i]
      $stripe setRegionType EXCLUSIVE
      odb::dbBox_create $stripe $x0 [expr {$y0 + $i * $stripe_height}] \
        $x1 [expr {min($y1, $y0 + ($i + 1) * $stripe_height)}]
      lappend stripes [odb::dbGroup_create $stripe ${name}_$i]
    }
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set i [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $stripe_height}]
      set i [expr {max(0, min($count - 1, $i))}]
      $group removeInst $inst
      [lindex $stripes $i] addInst $inst
      if {![$inst isFixed]} {
        clamp $inst $x0 [expr {$y0 + $i * $stripe_height}] \
          $x1 [expr {min($y1, $y0 + ($i + 1) * $stripe_height)}]
      }
    }
    odb::dbGroup_destroy $group
    lappend fields $name $region $stripes
  }

  # A stripe is only 32 rows high, so a cell that finds its neighbourhood
  # full must be free to move far along its rows.
  detailed_placement -max_displacement {3000 32}

  foreach {name region stripes} $fields {
    set group [odb::dbGroup_create $region $name]
    foreach stripe $stripes {
      foreach inst [$stripe getInsts] {
        $stripe removeInst $inst
        $group addInst $inst
      }
      set stripe_region [$stripe getRegion]
      odb::dbGroup_destroy $stripe
      odb::dbRegion_destroy $stripe_region
    }
  }
}
