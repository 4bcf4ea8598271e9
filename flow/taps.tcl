# ==========================================================================
# taps.tcl
# Well taps and macro keep-outs
# ==========================================================================

source [file join [file dirname [info script]] lib.tcl]
read_db $::env(IN)
set block [ord::get_db_block]

# Rows within 1 um of a macro are cut, which is the macros' keep-out.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

# Taps in a field belong to it
set joined 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  foreach field {west_field east_field} name {PD_OPT_WEST PD_OPT_EAST} {
    if {[inside [band $field] $x $y]} {
      [$block findGroup $name] addInst $inst
      incr joined
    }
  }
}
puts "taps: $joined taps in the fields"

connect_supplies
write_db $::env(OUT)
