# Deliberately bad: fills twelve rows of the arbiter's ECO room with flops, leaving 2,564 um2 free.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_sdfrbp_2]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || abs(double([$box getDX]) / $dbu - [dict get $eco_arbiter width]) > 0.01} continue
  for {set row 0} {$row < 12} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      set inst [odb::dbInst_create $block $master eco_room_filler_${row}_$column]
      $inst setLocation [expr {[$box xMin] + $column * [$master getWidth]}] \
        [expr {[$box yMin] + $row * [$master getHeight]}]
      $inst setPlacementStatus PLACED
    }
  }
}
write_def $::env(CASE_OUT)
