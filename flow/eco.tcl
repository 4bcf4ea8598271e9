# ==========================================================================
# eco.tcl
# Threshold swaps on the routed database, and the routed repair after them
# ==========================================================================

# The three thresholds of a cell share one layout, so a swap to SLVT needs
# no routing change. Extraction drops the router's patches from the
# database in memory, so the swaps are chosen in one session (STEP choose),
# which also writes the extracted parasitics, and applied to a fresh copy
# of the routed database in another (STEP repair, flow/eco_repair.tcl),
# which then routes every changed net, and those of the detailed route's
# violations, again.

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
set block [ord::get_db_block]
set out [file rootname $::env(OUT)]
set swaps_file $out.swaps

proc report_slack {label} {
  puts [format "eco: %-8s setup %7.1f ps, TNS %8.1f ns, hold %6.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

if {$::env(STEP) eq "repair"} {
  source [file join [file dirname [info script]] eco_repair.tcl]
  exit
}

# --------------------------------------------------------------------------
# Timing with extracted parasitics
# --------------------------------------------------------------------------
set ::clock_tree_built 1
load_corners

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out.spef
}

report_slack before

# --------------------------------------------------------------------------
# SLVT budget
# --------------------------------------------------------------------------
# The specification allows 32% SLVT cells. The swaps stop at 31%, so that
# later hold buffers keep the share below the limit.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name - vt]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {$vt eq "SL"} {
    incr slvt
  }
}
set budget [expr {int(0.31 * $cells) - $slvt}]
puts [format "eco: %d of %d cells are SLVT (%.1f%%), %d swaps allowed" \
  $slvt $cells [expr {100.0 * $slvt / $cells}] $budget]

# --------------------------------------------------------------------------
# Swaps along the failing paths
# --------------------------------------------------------------------------
# Each round swaps every LVT or RVT driver on the worst path of each
# failing endpoint. Clock tree cells keep their threshold, so that the
# tree's balance stays as built.
set swaps {}
set originals {}
set sta_insts {}
for {set round 1} {$round <= 20 && $budget > 0} {incr round} {
  set chosen {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max 0 -corner slow] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      set odb_inst [sta::sta_to_db_inst [$pin instance]]
      set name [$odb_inst getName]
      if {[dict exists $chosen $name]} continue
      set master [[$odb_inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
      set net [[$odb_inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
      if {[get_lib_cells -quiet */$twin] eq ""} continue
      dict set chosen $name $twin
      dict set sta_insts $name [$pin instance]
    }
  }
  if {[dict size $chosen] == 0} break
  foreach name [lrange [dict keys $chosen] 0 [expr {$budget - 1}]] {
    set inst [$block findInst $name]
    dict set originals $name [[$inst getMaster] getName]
    replace_cell [dict get $sta_insts $name] [lindex [get_lib_cells */[dict get $chosen $name]] 0]
    dict set swaps $name [dict get $chosen $name]
    incr budget -1
  }
  report_slack "round $round"
}

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------
# A faster cell can break hold on a short path through it. Any swapped
# cell on a failing hold path goes back to its threshold. scan_en stays
# free, as load_corners leaves it, so the paths into the scan inputs are
# judged too. Their hold checks are those of the shift constraints.
set restored 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max 0 -corner fast] {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {![dict exists $swaps $name]} continue
    replace_cell [$pin instance] [lindex [get_lib_cells */[dict get $originals $name]] 0]
    dict unset swaps $name
    incr restored
  }
}
puts "eco: $restored swaps taken back for hold"
report_slack after

set channel [open $swaps_file w]
dict for {name master} $swaps {
  puts $channel [list $name $master]
}
close $channel
puts "eco: [dict size $swaps] swaps written to $swaps_file"
