# SPARE CELLS
# Sourced by flow/place.tcl after global placement. The arbiter's ECO room takes a dense group
# for the write-first rule, and kits of the general set stand among the registers of the access
# and execute sequencers, the register block and the lanes. Inputs are tied low through tie
# cells, outputs stay open, and the gates, ties and tie nets are dont_touch. Spare flops are
# left free, since the tree builder stops on a dont_touch sink: each is clocked by the domain
# clock of the registers around it (a port or a root gate), takes their reset and the scan
# enable, and is stitched into a chain with the others.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
source flow/net_procs.tcl

# The clock net of the domain around a register: its port, or the output of its root gate,
# above any gate that synthesis inferred for an enable
proc domain_clock {net} {
  global root_gates
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    foreach gate $root_gates {
      if {[string match $gate.* [$inst getName]]} { return $net }
    }
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# REGISTERS AROUND
# Every scan flop with its place, domain clock net and reset net
set scan_masters [dict values $scan_twins]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set clock [domain_clock [[$inst findITerm CLK] getNet]]
  set reset [[$inst findITerm RESET_B] getNet]
  if {$clock eq "NULL" || $reset eq "NULL"} continue
  lappend registers [list [$inst getName] {*}[center $inst] $clock $reset [expr {[$inst getGroup] ne "NULL"}]]
}

proc nearest_register {point} {
  global registers
  set best ""
  foreach entry $registers {
    set far [distance $point [lrange $entry 1 2]]
    if {$best eq "" || $far < [lindex $best 0]} { set best [list $far {*}$entry] }
  }
  lrange $best 1 end
}

# KIT PLACES
# Kit centres by k-means over the unfenced registers of each pattern, seeded evenly along x. Kits
# join no fence; the room's group joins the arbiter's.
proc kit_centres {pattern count} {
  global registers
  set points [lsort -integer -index 0 [lmap entry $registers {
    if {![string match $pattern [lindex $entry 0]] || [lindex $entry 5]} continue
    lrange $entry 1 2
  }]]
  if {[llength $points] < $count} { error "spare kits: [llength $points] registers match $pattern, $count kits asked" }
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $points [expr {($index * [llength $points] + [llength $points] / 2) / $count}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      set best 0
      set best_far ""
      for {set index 0} {$index < $count} {incr index} {
        set far [distance $point [lindex $centres $index]]
        if {$best_far eq "" || $far < $best_far} { set best $index; set best_far $far }
      }
      lassign [lindex $sums $best] x y n
      lset sums $best [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [incr n]]
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sums $index] x y n
      if {$n} { lset centres $index [list [expr {$x / $n}] [expr {$y / $n}]] }
    }
  }
  return $centres
}

# ROWS
proc row_at {y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  return NULL
}

# A group's cells in rows beside each other around a centre, spread over the given box where one
# is given, each at a site of its row
proc lay_out {cells centre rows {box {}}} {
  global site_width row_height
  set widths [lmap cell $cells { [[ord::get_db] findMaster [lindex $cell 1]] getWidth }]
  set total [tcl::mathop::+ {*}$widths]
  set per_row [expr {$total / double($rows)}]
  lassign $centre x y
  if {[llength $box]} {
    lassign $box x1 y1 x2 y2
    set rows [expr {($y2 - $y1) / $row_height}]
    set per_row [expr {double($x2 - $x1)}]
    set gap [expr {0.9 * ($per_row * $rows - $total) / [llength $cells]}]
    set bottom $y1
    set left $x1
  } else {
    set gap [expr {2 * $site_width}]
    set per_row [expr {$per_row + $gap * [llength $cells] / double($rows)}]
    set bottom [expr {$y - $rows * $row_height / 2}]
    set left [expr {round($x - $per_row / 2)}]
  }
  set places {}
  set row 0
  set cursor 0.0
  foreach cell $cells width $widths {
    if {$cursor + $width > $per_row + 1 && $row < $rows - 1} {
      incr row
      set cursor 0.0
    }
    set row_object [row_at [expr {$bottom + $row * $row_height + $row_height / 2}]]
    if {$row_object eq "NULL"} { error "spare group at [lmap value $centre {expr {$value / 1000.0}}] runs off the rows" }
    set origin [lindex [$row_object getOrigin] 0]
    set place_x [expr {$origin + round(($left + $cursor - $origin) / double($site_width)) * $site_width}]
    lappend places [list $place_x [[$row_object getBBox] yMin] [$row_object getOrient]]
    set cursor [expr {$cursor + $width + $gap}]
  }
  return $places
}

# ARBITER ROOM
# The room's partial blockage goes, since the detailed placer keeps fenced cells out of it, and
# its box stays on the block as a property for the stages that find the ECO regions.
set room ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || abs([$blockage getMaxDensity] - $eco_density) > 0.01} continue
  set box [$blockage getBBox]
  if {abs([$box getDX] - [dict get $eco_arbiter width] * $dbu) < 1} {
    set room [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    break
  }
}
if {$room eq ""} { error "spare cells: no arbiter room" }
odb::dbStringProperty_create $block eco_room_arbiter $room

# GROUPS
# Kinds are interleaved, so that each part of a group holds every kind.
proc interleave {counts} {
  set order {}
  set left $counts
  while {[dict size $left]} {
    foreach master [dict keys $left] {
      lappend order $master
      dict incr left $master -1
      if {[dict get $left $master] <= 0} { dict unset left $master }
    }
  }
  return $order
}

set spares {}
set groups {}
set members [lmap master [interleave $spare_room_cells] { list arbiter $master }]
lassign $room x1 y1 x2 y2
set margin [expr {round($spare_room_margin * $dbu)}]
lappend groups [list arbiter $members [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
  [list [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] $y2]]
foreach {pattern count} $spare_kit_places {
  set label [string map {. {} * {} {[} {} {]} {}} $pattern]
  set index 0
  foreach centre [kit_centres $pattern $count] {
    set members [lmap master [interleave $spare_kit] { list $label$index $master }]
    lappend groups [list $label$index $members $centre {}]
    incr index
  }
}

# CELLS
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_low [$db findMaster sg13g2_tielo]
set tie_count 0
set kept {}
foreach group $groups {
  lassign $group label members centre box
  set places [lay_out $members $centre $spare_kit_rows $box]
  set inputs {}
  set index 0
  foreach member $members place $places {
    set master [lindex $member 1]
    set inst [odb::dbInst_create $block [$db findMaster $master] [unused_name spare_${label}_$index]]
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[llength $box]} {
      foreach region [$block getRegions] {
        foreach region_box [$region getBoundaries] {
          if {[inside [center $inst] [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]]} {
            [lindex [$region getGroups] 0] addInst $inst
          }
        }
      }
    }
    if {$master in $scan_masters} {
      lassign [nearest_register [center $inst]] name register_x register_y clock reset
      [$inst findITerm CLK] connect $clock
      [$inst findITerm RESET_B] connect $reset
      [$inst findITerm SCE] connect $scan_enable
      set output [odb::dbNet_create $block [unused_name [$inst getName]_q]]
      [$inst findITerm Q] connect $output
      [$inst findITerm SCD] connect $output
      lappend inputs [$inst findITerm D]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      lappend kept $inst
    }
    lappend spares $inst
    incr index
  }

  # Ties by neighbourhood, in the order of the places
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set share [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]]
    set tie [odb::dbInst_create $block $tie_low [unused_name spare_tie_$label]]
    set net [odb::dbNet_create $block [unused_name [$tie getName]_low]]
    [$tie findITerm L_LO] connect $net
    foreach iterm $share { $iterm connect $net }
    lassign [center [[lindex $share 0] getInst]] x y
    $tie setLocation $x [expr {$y - $row_height / 2}]
    $tie setPlacementStatus PLACED
    lappend kept $tie
    $net setDoNotTouch 1
    incr tie_count
  }
}
foreach inst $kept { $inst setDoNotTouch 1 }

# REPORT
set counts {}
set area 0
foreach inst $spares {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "SPARES %d cells in %d groups, %.0f um2, %d tie cells" [llength $spares] [llength $groups] $area $tie_count]
dict for {master count} $counts { puts [format "SPARES %-20s %4d" $master $count] }
