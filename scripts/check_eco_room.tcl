# Run as: openroad -exit scripts/check_eco_room.tcl, with ECO_DEF (the placed or the final
# design) in the environment.
source [file join [file dirname [info script]] check_common.tcl]
require_inputs ECO_ROOM {ECO_DEF}
source flow/settings.tcl

# TARGETS
set required_free {arbiter 3100 lane_gate 1600}

guarded ECO_ROOM {
  read_views
  read_def $::env(ECO_DEF)
  set block [ord::get_db_block]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

  # REGIONS
  # Each region is the partial blockage of its size from the settings.
  set regions {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] <= 0} continue
    set box [$blockage getBBox]
    foreach {label spec} [list arbiter $eco_arbiter lane_gate $eco_lane_gate] {
      if {abs([microns [$box getDX]] - [dict get $spec width]) < 0.01 && \
          abs([microns [$box getDY]] - [dict get $spec rows] * $row_height) < 0.01} {
        dict lappend regions $label $box
      }
    }
  }
  foreach label [dict keys $required_free] {
    if {![dict exists $regions $label] || [llength [dict get $regions $label]] != 1} {
      error "no single partial blockage of the $label region's size"
    }
  }

  # OCCUPANCY
  # Fill and decap cells count as free, since an ECO takes their place.
  set used {}
  set spacer {}
  set count {}
  foreach label [dict keys $regions] {
    dict set used $label 0.0
    dict set spacer $label 0.0
    dict set count $label 0
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {label region} $regions {
      set region [lindex $region 0]
      set dx [expr {min([$box xMax], [$region xMax]) - max([$box xMin], [$region xMin])}]
      set dy [expr {min([$box yMax], [$region yMax]) - max([$box yMin], [$region yMin])}]
      if {$dx <= 0 || $dy <= 0} continue
      set area [expr {[microns $dx] * [microns $dy]}]
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set spacer $label [expr {[dict get $spacer $label] + $area}]
      } else {
        dict set used $label [expr {[dict get $used $label] + $area}]
        dict incr count $label
      }
    }
  }
}

# VERDICTS
dict for {label need} $required_free {
  set region [lindex [dict get $regions $label] 0]
  set area [expr {[microns [$region getDX]] * [microns [$region getDY]]}]
  set free [expr {$area - [dict get $used $label]}]
  verdict [expr {$free >= $need}] [format \
    "eco %s: %.0f um2 free of %.0f um2 at %.2f %.2f %.2f %.2f, %d cells on %.0f um2, %.0f um2 of fill (needs %d)" \
    $label $free $area [microns [$region xMin]] [microns [$region yMin]] [microns [$region xMax]] \
    [microns [$region yMax]] [dict get $count $label] [dict get $used $label] [dict get $spacer $label] $need]
}
finish ECO_ROOM
