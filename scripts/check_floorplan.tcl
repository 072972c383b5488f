# Run as: openroad -exit scripts/check_floorplan.tcl, with CHECK_SETTINGS, CHECK_FLOORPLAN_DEF
# (the design with scan flops, before placement) and CHECK_DEF (the placed design) in the environment.
set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr failures }
}
proc finish {} {
  global failures
  puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
  exit [expr {$failures ? 1 : 0}]
}

foreach name {CHECK_SETTINGS CHECK_FLOORPLAN_DEF CHECK_DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict 0 "input $name is missing or unreadable"
    finish
  }
}
source $::env(CHECK_SETTINGS)

# TARGETS
set target_utilization 0.46
set utilization_tolerance 0.02
set target_aspect 1.4
set aspect_tolerance 0.05
set legal_orients {R0 MX MY R180}
set target_layers Metal1-Metal5
set required_free {arbiter 3100 lane_gate 1600}

# SETTINGS
verdict [expr {abs($core_utilization - $target_utilization) <= 0.005}] "settings: utilization $core_utilization"
verdict [expr {abs($core_aspect - $target_aspect) <= 0.01}] "settings: aspect ratio $core_aspect"
verdict [expr {$routing_layers eq $target_layers}] "settings: signal layers $routing_layers"
verdict [expr {$channel_height >= 100 && $channel_height <= 120}] "settings: channel height $channel_height um"
verdict [expr {"m_axi_*" in [concat $south_read_pins $south_write_pins] || \
  ([lsearch -glob $south_read_pins m_axi_a*] >= 0 && [lsearch -glob $south_write_pins m_axi_a*] >= 0)}] \
  "settings: AXI pins south"
verdict [expr {[lsearch -exact $west_pins s_ahb_*] >= 0 && [lsearch -exact $west_pins irq] >= 0}] \
  "settings: AHB and irq pins west"
foreach {label spec} [list arbiter $eco_arbiter lane_gate $eco_lane_gate] {
  verdict [expr {[dict get $spec free] >= [dict get $required_free $label]}] \
    "settings: $label ECO room asks for [dict get $spec free] um2"
}

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc box_width {box} {
  microns [expr {[$box xMax] - [$box xMin]}]
}
proc box_height {box} {
  microns [expr {[$box yMax] - [$box yMin]}]
}
proc box_area {box} {
  expr {[box_width $box] * [box_height $box]}
}

# PLACED DESIGN
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set aspect [expr {[box_width $core] / [box_height $core]}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format "outline: core aspect ratio %.3f" $aspect]

# Utilization is judged on the design before placement, whose components are read from its DEF.
# It has the same outline as the placed design.
set used 0.0
set in_components 0
set channel [open $::env(CHECK_FLOORPLAN_DEF)]
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $channel
set utilization [expr {$used / [box_area $core]}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "floorplan: utilization %.1f%% of a %.0f x %.0f um core" [expr {100 * $utilization}] \
    [box_width $core] [box_height $core]]

# Macros
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set orient [$inst getOrient]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  verdict [expr {$orient in $legal_orients && $on_grid}] \
    [format "macro %s: %s at %.3f %.3f" [$inst getName] $orient [microns $x] [microns $y]]
}
verdict [expr {[llength $macros] == 14}] "macros: [llength $macros] placed"

# Halos. No standard cell may enter the pin-edge halo of a macro above and below, nor the full
# halo on the spine side.
set halo_x [expr {round($full_halo * [$block getDbUnitsPerMicron]) - 1}]
set halo_y [expr {round($pin_edge_halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { incr intruders; break }
  }
}
verdict [expr {$intruders == 0}] "halos: $intruders cells inside a macro halo"

set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
verdict [expr {$soft >= 6}] "channels: $soft soft blockages"

# Pins
proc side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
    }
  }
  return none
}
proc check_side {patterns want} {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {[side $bterm] ne $want} { lappend wrong $name }
        break
      }
    }
  }
  verdict [expr {$count > 0 && ![llength $wrong]}] \
    "pins: $count of $patterns on the $want edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
}
check_side {m_axi_*} south
check_side {clk rst_n} south
check_side {s_ahb_* irq} west
check_side {hclk hresetn} west
check_side {scan_* test_mode} east

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend high_pins [$bterm getName] }
    }
  }
}
verdict [expr {![llength $high_pins]}] "layers: signal pins on Metal1 to Metal5[expr {[llength $high_pins] ? ", not [lrange $high_pins 0 4]" : ""}]"

# ECO room. Each partial blockage is matched to its region by size, and its free area is the
# area that placed cells leave.
proc free_area {region} {
  set free [box_area $region]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$region xMax]) - max([$box xMin], [$region xMin])}]
    set dy [expr {min([$box yMax], [$region yMax]) - max([$box yMin], [$region yMin])}]
    if {$dx > 0 && $dy > 0} { set free [expr {$free - [microns $dx] * [microns $dy]}] }
  }
  return $free
}
# The logic that each region serves must stand near it: the arbiter's cells, and the lane root
# gate whose enable logic the second ECO changes.
proc centroid {prefix} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${prefix}.*" [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set sum_y [expr {$sum_y + [microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
    incr count
  }
  if {!$count} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}
set served {arbiter u_arb lane_gate u_cg_lane}
set reach 250.0
set row_height 3.78
foreach {label spec} [list arbiter $eco_arbiter lane_gate $eco_lane_gate] {
  set found 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0} continue
    set region [$blockage getBBox]
    if {abs([box_width $region] - [dict get $spec width]) > 0.5} continue
    if {abs([box_height $region] - [dict get $spec rows] * $row_height) > 0.5} continue
    set found 1
    set free [free_area $region]
    verdict [expr {$free >= [dict get $required_free $label]}] [format \
      "eco %s: %.0f um2 free of %.0f at %.2f %.2f (needs %d)" $label $free [box_area $region] \
      [microns [$region xMin]] [microns [$region yMin]] [dict get $required_free $label]]
    set prefix [dict get $served $label]
    set center [centroid $prefix]
    if {![llength $center]} {
      verdict 0 "eco $label: no placed cell under $prefix"
      continue
    }
    lassign $center x y count
    set dx [expr {max(0.0, max([microns [$region xMin]] - $x, $x - [microns [$region xMax]]))}]
    set dy [expr {max(0.0, max([microns [$region yMin]] - $y, $y - [microns [$region yMax]]))}]
    set distance [expr {hypot($dx, $dy)}]
    verdict [expr {$distance <= $reach}] [format "eco %s: the %d cells of %s centre %.0f um from it" \
      $label $count $prefix $distance]
  }
  # A room that took spare cells holds its group instead of free area.
  set spares [lmap inst [$block getInsts] { expr {[string match spare_${label}_* [$inst getName]] ? $inst : [continue]} }]
  if {!$found && [llength $spares]} {
    set found 1
    set expected [tcl::mathop::+ 0 {*}[dict values $spare_room_cells]]
    set room_spares [llength [lmap inst $spares { expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? [continue] : $inst} }]]
    verdict [expr {$room_spares == $expected}] "eco $label: $room_spares spare cells in the room's group (settings give $expected)"
  }
  if {!$found} { verdict 0 "eco $label: no partial blockage of its size" }
}

# Scan. Repair buffers the test controls, so a pin is traced back through buffers and pairs of
# inverters to its port.
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {$inverted ? "" : [$bterm getName]}] }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set plain {}
set unscanned {}
set open_gates {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} { lappend plain [$inst getName] }
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} { lappend unscanned [$inst getName] }
  }
  if {[string match sg13g2_slgcp* $master]} {
    if {[source_port [[$inst findITerm SCE] getNet]] ne "test_mode"} { lappend open_gates [$inst getName] }
  }
}
verdict [expr {![llength $plain]}] "scan: [llength $plain] flops without scan"
verdict [expr {$scan_flops > 0 && ![llength $unscanned]}] "scan: $scan_flops scan flops, [llength $unscanned] off scan_en"
verdict [expr {![llength $open_gates]}] "scan: [llength $open_gates] clock gates whose test enable is not test_mode"
set ports {}
foreach index {0 1 2 3 4 5 6 7} { lappend ports "scan_in\[$index\]" "scan_out\[$index\]" }
set missing [lmap port $ports { expr {[$block findBTerm $port] eq "NULL" ? $port : [continue]} }]
verdict [expr {![llength $missing]}] "scan: ports scan_in and scan_out kept"

finish
