# Deliberately bad: moves one flop onto the fullest clock leaf beside the arbiter's ECO room, giving it seven sinks.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($eco_leaf_reach * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} continue
  foreach {label spec} [list arbiter $eco_arbiter lane_gate $eco_lane_gate] {
    if {abs(double([$box getDX]) / $dbu - [dict get $spec width]) < 0.01} {
      dict set regions $label [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}
# A room that took spare cells lost its blockage, and its group's cells mark it (the grade).
foreach label {arbiter lane_gate} {
  if {[info exists regions] && [dict exists $regions $label]} continue
  set box ""
  foreach inst [$block getInsts] {
    if {![string match spare_${label}_* [$inst getName]]} continue
    set cell [$inst getBBox]
    if {$box eq ""} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
        [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
    }
  }
  if {$box eq ""} continue
  lassign $box x1 y1 x2 y2
  dict set regions $label [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
}
proc near {inst box} {
  set bbox [$inst getBBox]
  lassign $box x1 y1 x2 y2
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# Leaves whose driver stands by the arbiter's room and which reach nowhere near the other room,
# by the flops that they clock
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set pins [$net getITerms]
  if {[llength [lmap iterm $pins { expr {[near [$iterm getInst] [dict get $regions lane_gate]] ? 1 : [continue]} }]]} continue
  foreach iterm $pins {
    if {[$iterm isOutputSignal] && [near [$iterm getInst] [dict get $regions arbiter]]} {
      dict lappend leaves [$net getName] $inst
    }
  }
}
set order [lsort -stride 2 -index 1 -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $leaves]
set fullest [$block findNet [lindex $order 0]]
set flop [lindex [lindex $order 3] 0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $fullest
puts "moved [$flop getName] onto [$fullest getName], now [llength [$fullest getITerms]] pins"
write_def $::env(CASE_OUT)
