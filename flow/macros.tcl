# ==========================================================================
# macros.tcl
# SRAM placement from the data flow of the parser
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
set block [ord::get_db_block]

# place_macro puts the pins on the routing tracks, which may move a macro
# by part of a track. A macro pushed out of its field goes one M4 track
# (48 nm) back in. The bottom edge is returned for stacking.
proc put {name x y orient field} {
  lassign [band $field] fx0 fy0 fx1 fy1
  set inst [[ord::get_db_block] findInst $name]
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box xMin] < $fx0} {
      set x [expr {$x + 0.048}]
    } elseif {[$box xMax] > $fx1} {
      set x [expr {$x - 0.048}]
    } elseif {[$box yMin] < $fy0} {
      set y [expr {$y + 0.048}]
    } elseif {[$box yMax] > $fy1} {
      set y [expr {$y - 0.048}]
    } else {
      $inst setPlacementStatus LOCKED
      return [microns [$box yMin]]
    }
  }
  error "$name does not fit in the $field"
}

set litp0  u_core/u_pricing/u_litp0/u_macro
set litp1  u_core/u_pricing/u_litp1/u_macro
set trace0 u_core/u_backtrace/u_trace0/u_macro
set trace1 u_core/u_backtrace/u_trace1/u_macro
set stack  u_core/u_backtrace/u_stack/u_macro
lassign [macro_size [bank 0]] bank_width bank_height
lassign [macro_size $litp0] litp_width litp_height
lassign [macro_size $trace0] trace_width trace_height
lassign [macro_size $stack] stack_width stack_height

# Macros that stand one above the other keep a gap. The kit's SRAMs have
# their first pin 48 nm above the bottom edge and block M1 to M4 over their
# whole area, so where two abutted, the M4 wire into the upper one's first
# pin stood too close to the lower one's blockage: five such boundaries
# left the five M4 spacing violations of the run r21 route and of the run
# r22 ECO route. The gap is 30 M4 tracks, and it stays under the two 1 um
# row keep-outs, so that no row and no cell stands in it.
set abut_gap 1.44

# --------------------------------------------------------------------------
# West field
# --------------------------------------------------------------------------
# Every pin faces east (MY): bank 6 and the literal price SRAMs towards the
# pricing logic, banks 0, 2 and 4 towards the merge networks at the column.
# Spare width is shared between the two channels.
lassign [lmap v [band west_field] {microns $v}] x0 y0 x1 y1
set channels [west_channels]
set spare [expr {($x1 - $x0 - [west_min_width]) / 2}]
set merge_channel [expr {[dict get $channels merge] + $spare}]

set top [put [bank 6] $x0 [expr {$y1 - $bank_height}] MY west_field]
set top [put $litp0 $x0 [expr {$top - $abut_gap - $litp_height}] MY west_field]
put $litp1 $x0 [expr {$top - $abut_gap - $litp_height}] MY west_field

# The stack of banks 0, 2 and 4 stands between the pricing column and the
# merge networks, and everything from bank 6 and the pricing logic to the
# merges crosses it. Over a bank only M6 runs east to west, which
# overflowed at global routing (run r05), so the stack's spare height goes
# into two channels between the banks, with rows and horizontal tracks.
set stack_gap [expr {(($y1 - $y0) - 3 * $bank_height) / 2}]
set stack_x [expr {$x1 - $merge_channel - $bank_width}]
set top $y1
foreach n {0 2 4} {
  set top [put [bank $n] $stack_x [expr {$top - $bank_height}] MY west_field]
  set top [expr {$top - $stack_gap}]
}

# --------------------------------------------------------------------------
# East field
# --------------------------------------------------------------------------
# Banks 1, 3 and 5 face west across the register channel to the column.
# Bank 7 and trace store 1 face west onto the back of that stack. Trace
# store 0 and the sequence stack face east into the backtrace channel.
# All spare width goes into the register channel, where the location table
# and the price tables stand next to the column that their reads cross.
lassign [lmap v [band east_field] {microns $v}] x0 y0 x1 y1
set channels [east_channels]
set spare [expr {$x1 - $x0 - [east_min_width]}]
set register_channel [expr {[dict get $channels register] + $spare}]

set stack_x [expr {$x0 + $register_channel}]
set top $y1
foreach n {1 3 5} {
  set top [put [bank $n] $stack_x [expr {$top - $bank_height}] R0 east_field]
  set top [expr {$top - $abut_gap}]
}

set pair_x [expr {$stack_x + $bank_width + [dict get $channels bank]}]
set pair_width [expr {max($bank_width, 2 * $trace_width)}]
set top [expr {[put [bank 7] $pair_x [expr {$y1 - $bank_height}] R0 east_field] - $abut_gap}]
put $trace1 $pair_x [expr {$top - $trace_height}] R0 east_field
set top [put $trace0 [expr {$pair_x + $pair_width - $trace_width}] [expr {$top - $trace_height}] MY east_field]
put $stack [expr {$pair_x + $pair_width - $stack_width}] [expr {$top - $abut_gap - $stack_height}] MY east_field

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

write_db $::env(OUT)
