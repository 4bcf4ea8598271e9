# ==========================================================================
# checks.tcl
# Constraint, macro and supply checks after global placement
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Every SDC message is fatal, a name that matches nothing among them.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
set messages $::env(IN).sdc_messages
sta::redirect_file_begin $messages
read_sdc $::env(SDC)
sta::redirect_file_end
set channel [open $messages]
foreach line [split [read $channel] \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "SDC: $line"
  }
}
close $channel
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(IN).check_setup
check_setup -verbose > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  foreach line [split $text \n] {
    fail "check_setup: $line"
  }
}

set report $::env(IN).unconstrained
report_checks -unconstrained -path_delay max -group_path_count 10 > $report
set channel [open $report]
set text [read $channel]
close $channel
if {[regexp {\(unconstrained\)|unconstrained path} $text]} {
  fail "unconstrained paths, see $report"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed in place"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    fail "[$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "checks: [llength $macros] macros placed"

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid checker.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
# Cells are not legal yet, so the grid itself is checked here (straps,
# rails, macros and bumps), and each cell by its supply nets below. The
# detailed placement stage checks every cell against the grid.
foreach net {VDD VDD_OPT VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(IN).$net.grid} result]} {
    fail "power grid of $net: $result"
  } elseif {$result != 1} {
    fail "power grid of $net has unconnected instances, see $::env(IN).$net.grid"
  }
}

# A cell of a field is on VDD_OPT, every other cell on VDD, all on VSS.
set wrong 0
foreach inst [$block getInsts] {
  set power [expr {[$inst getGroup] eq "NULL" ? "VDD" : "VDD_OPT"}]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? $power : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$wrong < 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr wrong
    }
  }
}
if {$wrong} {
  fail "$wrong supply pins on the wrong net or on none"
}

if {[llength $failures]} {
  error "[llength $failures] checks failed"
}
puts "checks: PASS"
