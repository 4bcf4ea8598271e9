# ==========================================================================
# final.tcl
# Fill, supplies and the hand-off database
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Names of the switched clock tree
# --------------------------------------------------------------------------
# The buffers below the core clock gate stand in a field on VDD_OPT
# (flow/cts.tcl), but keep the tree builder's top-level names, while the
# power intent places cells in the parser's domain by the name u_core. On
# the run r19 clock-tree database 1,318 of them sat on VDD_OPT under a
# top-level name, which scripts/power_ir.tcl reports as cells off their
# domain. Each cell with signal pins in a field's group, whose supply pins
# connect_supplies puts on VDD_OPT, takes the parser's prefix here, so that
# the netlist and its power intent agree.
set renamed 0
foreach inst [$block getInsts] {
  if {[is_core_inst $inst]} continue
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getName] ni {PD_OPT_WEST PD_OPT_EAST}} continue
  set signals 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} continue
  set name "u_core/[$inst getName]"
  for {set n 1} {[$block findInst $name] ne "NULL"} {incr n} {
    set name "u_core/[$inst getName]_$n"
  }
  if {![$inst rename $name]} {
    error "final: [$inst getName] cannot take the parser's prefix"
  }
  incr renamed
}
puts "final: $renamed cells on VDD_OPT took the parser's prefix"

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Decap and filler cells fill every free site. The placer matches each
# gap's threshold implant to its neighbours, so all three thresholds are
# offered. A fill cell inside a field sits on VDD_OPT rows and takes that
# supply.
set fill {}
foreach vt {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill
connect_supplies

set switched [$block findNet VDD_OPT]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach field {west_field east_field} name {PD_OPT_WEST PD_OPT_EAST} {
    if {![inside [band $field] $x $y]} continue
    [$block findGroup $name] addInst $inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm connect $switched
        incr moved
      }
    }
  }
}
puts "final: $moved fill power pins on VDD_OPT"
check_placement

write_db $::env(OUT)
write_def $::env(DEF)
# Taps, fill and decap have no signal pins and no function, so they stay
# out of the netlist that is simulated and handed off.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Regions true} \
  [file dirname $::env(OUT)]/layout.png
