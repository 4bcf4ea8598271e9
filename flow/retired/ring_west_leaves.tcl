# ==========================================================================
# ring_west_leaves.tcl
# Retired ECO step: the ring clock's west leaves fed from the west strip
# ==========================================================================

# Not part of the build or of CI. This step stood in the ECO stage's repair
# session (flow/eco_repair.tcl, sourced by flow/eco.tcl with STEP repair)
# up to commit 5a28308, and runs there, between the incremental global
# route's start and the legalizing, with that session's procedures (band,
# clock_port) and variables (block).
#
# It was written for the run r21 stand-in, whose tree builder had rooted
# the ring clock in the bus column. The clock-tree stage has since rebuilt
# the always-on trees by area (flow/clock_trees.tcl): on the run r25
# global-route database the ring clock has 25 buffer nets, and each of
# its leaves whose sinks all stand west of the west field is already
# driven from the strip, so the step would move none.

# --------------------------------------------------------------------------
# The ring clock's west leaves
# --------------------------------------------------------------------------
# The tree builder rooted the ring clock's tree in the bus column, among
# its sinks' centre, so the leaves that clock the ring node's registers at
# the west edge run about 135 um over the west field from buffers in the
# column, and their slew at TT read 158.7 ps against 60 ps (run r21
# stand-in sign-off run). The ring_clk pin and its input buffer stand at
# that edge. Each leaf buffer whose sinks all stand west of the west field
# moves to its sinks' centre in the always-on strip there and takes its
# clock from the input buffer's net. The column buffers left without a
# load are removed.
proc strip_net {block port x_limit} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[lindex [$inst getLocation] 0] >= $x_limit} continue
      set next [[$inst findITerm Y] getNet]
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
  error "eco: no end of the $port input buffers"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set strip_x [lindex [band west_field] 0]
set feed [strip_net $block ring_clk $strip_x]
puts "eco: ring clock feed net [$feed getName]"
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $feed} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  if {[catch {clock_port $net} port] || $port ne "ring_clk"} continue
  if {[lindex [$buffer getLocation] 0] < $strip_x} continue
  set sinks 0
  set west 1
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok || $x >= $strip_x} {
      set west 0
    }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr sinks
  }
  if {!$west || $sinks == 0} continue
  set width [[$buffer getMaster] getWidth]
  set x [expr {min($sx / $sinks, $strip_x - $width - [dbu 0.5])}]
  $buffer setLocation [expr {int($x)}] [expr {int($sy / $sinks)}]
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $feed
  puts "eco: leaf [$net getName] ($sinks sinks) now fed from the strip"
  incr moved_leaves
}
puts "eco: $moved_leaves ring clock leaves moved to the west strip"

set removed_buffers 0
for {set pass 0} {$pass < 8} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend dead $inst
    }
  }
  if {$dead eq {}} break
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed_buffers
  }
}
puts "eco: $removed_buffers ring clock buffers left without a load removed"
