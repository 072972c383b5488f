proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A name that no instance or net has yet, from the given start
proc unused_name {base} {
  set block [ord::get_db_block]
  set name $base
  for {set index 1} {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {incr index} {
    set name ${base}_$index
  }
  return $name
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# ECO regions from their partial blockages, in database units. Placement leaves the regions
# empty, so a region's nets are those that reach into it or into a ring around it.
proc eco_boxes {} {
  global eco_density eco_arbiter eco_lane_gate eco_leaf_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($eco_leaf_reach * $dbu)}]
  set found {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || abs([$blockage getMaxDensity] - $eco_density) > 0.01} continue
    set box [$blockage getBBox]
    set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    foreach {label spec} [list arbiter $eco_arbiter lane_gate $eco_lane_gate] {
      if {abs($width - [dict get $spec width]) < 0.01} {
        dict set found $label [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  # A room that took spare cells lost its blockage and keeps its box as a property.
  foreach label {arbiter lane_gate} {
    set property [odb::dbStringProperty_find $block eco_room_$label]
    if {$property eq "NULL" || [dict exists $found $label]} continue
    lassign [$property getValue] x1 y1 x2 y2
    dict set found $label [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
  if {[dict size $found] != 2} { error "found [dict size $found] ECO regions, expected 2" }
  return $found
}

proc inside {point box} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# The region that a net touches with its driver or any of its loads, or an empty string
proc net_region {net} {
  global eco_regions
  foreach iterm [$net getITerms] {
    set point [center [$iterm getInst]]
    dict for {label box} $eco_regions {
      if {[inside $point $box]} { return $label }
    }
  }
  return ""
}

# Nets of a buffer tree from its root net, through buffers and inverters
proc tree_nets {root} {
  set nets {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach load [loads_of $net] {
        set inst [$load getInst]
        if {![is_repeater $inst]} continue
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    set frontier $next
  }
  return $nets
}

# Root nets of the trees that keep spare fanout in the ECO regions: ports by name, or the output
# of an instance
proc spare_tree_roots {} {
  global eco_spare_trees
  set block [ord::get_db_block]
  set roots {}
  foreach name $eco_spare_trees {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      lappend roots [$port getNet]
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no port or instance $name" }
    lappend roots [[output_of $inst] getNet]
  }
  return $roots
}

# A tree net in an ECO region with more loads than the region allows hands the loads that lie
# furthest east to a new buffer of its own beside them. Returns the buffers added.
proc spare_tree_fanout {roots} {
  global eco_leaf_size
  set block [ord::get_db_block]
  set added 0
  foreach root $roots {
    foreach net [tree_nets $root] {
      set loads [loads_of $net]
      if {[llength $loads] <= $eco_leaf_size || [net_region $net] eq ""} continue
      # A tree built and kept by its own stage leaves its spare slots at its leaves.
      if {[$net isDoNotTouch]} continue
      set driver [driver_of $net]
      set master [[ord::get_db] findMaster sg13g2_buf_2]
      if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set master [[$driver getInst] getMaster]
      }
      set ordered [lsort -integer -index 0 [lmap load $loads { list [lindex [center [$load getInst]] 0] $load }]]
      set kept [lmap entry [lrange $ordered 0 $eco_leaf_size-2] { lindex $entry 1 }]
      set moved [lmap entry [lrange $ordered $eco_leaf_size-1 end] { lindex $entry 1 }]
      # A kept cell's pin stays, and the nearest kept load that may move goes in its place.
      foreach load $moved {
        if {![[$load getInst] isDoNotTouch]} continue
        set index [lsearch -exact $moved $load]
        for {set other [expr {[llength $kept] - 1}]} {$other >= 0} {incr other -1} {
          if {![[[lindex $kept $other] getInst] isDoNotTouch]} break
        }
        if {$other < 0} { error "every load of [$net getName] in its ECO region is kept" }
        set moved [lreplace $moved $index $index [lindex $kept $other]]
        set kept [lreplace $kept $other $other $load]
      }
      set buffer [odb::dbInst_create $block $master [unused_name "[$net getName]_eco_buffer"]]
      set new_net [odb::dbNet_create $block [unused_name "[$net getName]_eco"]]
      [$buffer findITerm A] connect $net
      [output_of $buffer] connect $new_net
      set x 0
      set y 0
      foreach load $moved {
        lassign [center [$load getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
        $load disconnect
        $load connect $new_net
      }
      $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}
