# Deliberately bad: packs the arbiter's ECO room and four rows beside and above it with arbiter gates.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_nand2_1]
set group [$block findGroup arbiter]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ring [expr {4 * $row_height}]
set area ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || abs(double([$box getDX]) / $dbu - [dict get $eco_arbiter width]) > 0.01} continue
  set area [list [expr {[$box xMin] - $ring}] [$box yMin] [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]
}
if {$area eq "" || $group eq "NULL"} { error "no arbiter room or group" }
lassign $area x1 y1 x2 y2

# Fill in the area goes, and every gap left in its rows takes as many gates as fit.
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  } else {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $y1 || [$box yMax] > $y2} continue
  set origin [lindex [$row getOrigin] 0]
  set pitch [$row getSpacing]
  set spans {}
  foreach span $taken {
    lassign $span left bottom right top
    if {$top > [$box yMin] && $bottom < [$box yMax]} { lappend spans [list $left $right] }
  }
  set x [expr {$origin + (max($x1, [$box xMin]) - $origin + $pitch - 1) / $pitch * $pitch}]
  set end [expr {min($x2, [$box xMax])}]
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $end $end]]] {
    lassign $span left right
    while {$x + [$master getWidth] <= min($left, $end)} {
      set inst [odb::dbInst_create $block $master eco_room_packing_$added]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
      $group addInst $inst
      incr x [$master getWidth]
      incr added
    }
    set x [expr {max($x, $origin + ($right - $origin + $pitch - 1) / $pitch * $pitch)}]
  }
}
puts [format "packed %.2f by %.2f um with %d gates" [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] $added]
write_def $::env(CASE_OUT)
