# TRIAL: THE RESET TREE'S TOP NETS ON A WIDER RULE
# Read in place of flow/settings_x16_150.tcl (VARIANT_SETTINGS) by the trial that runs/r62
# records; it is not a setting of any released layout. The grade routes its clock trunks and the
# reset tree's root and top three levels by one rule, trunk_ndr, at twice the minimum spacing.
# Here the reset nets leave that rule for one of their own at four times the minimum spacing,
# and the trunks keep theirs, so that the reset nets' coupling can be compared with the grade's.
source flow/settings_x16_150.tcl

# The make file reads the grade's period and crossing bound from this file's own lines.
set ::env(SSQ_CLK_PERIOD_NS) 6.666
set ::env(SSQ_CROSSING_NS) 6.4

set reset_wide_width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2}
set reset_wide_spacing {Metal1 0.72 Metal2 0.84 Metal3 0.84 Metal4 0.84 Metal5 0.84}
set reset_wide_nets $ndr_reset_nets
set reset_wide_root $ndr_reset_root
set ndr_reset_nets {}
set ndr_reset_root {}

# The global-route stage gives trunk_ndr to the trunks just before it routes; the reset nets get
# their own rule at that same point, once, in the stage that first routes them.
proc reset_wide_rule {args} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule reset_wide_ndr] ne "NULL"} return
  create_ndr -name reset_wide_ndr -width $::reset_wide_width -spacing $::reset_wide_spacing
  set ndr [$block findNonDefaultRule reset_wide_ndr]
  set count 0
  foreach net [$block getNets] {
    foreach pattern $::reset_wide_nets {
      if {[string match $pattern [$net getName]]} { $net setNonDefaultRule $ndr; incr count; break }
    }
  }
  set root [$block findInst $::reset_wide_root]
  if {$root ne "NULL"} { [[$root findITerm A] getNet] setNonDefaultRule $ndr; incr count }
  puts "TRIAL reset_wide_ndr on $count reset tree nets"
}
trace add execution global_route enter reset_wide_rule
