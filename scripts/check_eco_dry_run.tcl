# Run as: openroad -exit scripts/check_eco_dry_run.tcl, with ECO_DEF (the final design) in the
# environment, and ECO_ROOMS to try only some of the rooms. Nothing is written back: each ECO is
# placed into the database read here and taken out again before the next.
source [file join [file dirname [info script]] check_common.tcl]
require_inputs ECO_DRY_RUN {ECO_DEF}
source flow/settings.tcl
source flow/net_procs.tcl
set_thread_count $thread_count

# ECOS
# Cells of each ECO, the gate whose leaves clock its flops (clk for the ungated tree) and the fence
# group that its cells join
set ecos {
  arbiter {
    gates {sg13g2_nand2_1 40 sg13g2_nor2_1 30 sg13g2_xnor2_1 20 sg13g2_a21oi_1 30}
    flops 2
    clock u_cg_access
    group arbiter
  }
  lane_gate {
    gates {sg13g2_nand2_1 14 sg13g2_nor2_1 12 sg13g2_xnor2_1 4 sg13g2_a21oi_1 10}
    flops 3
    clock clk
    group {}
  }
}
set flop_master sg13g2_sdfrbpq_1
if {[info exists ::env(ECO_ROOMS)] && $::env(ECO_ROOMS) ne ""} {
  set ecos [dict filter $ecos script {label eco} { expr {$label in $::env(ECO_ROOMS)} }]
}

# RULES
set fanout_limit $leaf_size
set margin_rows 2
set share_limit 1.0                    ;# percent of the instances, added or moved
set join_reach 100.0                  ;# um from a new flop to the sink where its clock taps the leaf

proc clock_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return other }
  if {[string match sg13g2_slgcp* $name]} { return [expr {$pin eq "CLK" ? "gate" : "other"}] }
  if {[is_repeater [$iterm getInst]]} { return repeater }
  if {[regexp {^sg13g2_s?df} $name]} { return [expr {$pin eq "CLK" ? "sink" : "other"}] }
  return other
}

guarded ECO_DRY_RUN {
  read_views
  read_def $::env(ECO_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # ROOMS
  set rooms {}
  set room_blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] <= 0} continue
    set box [$blockage getBBox]
    foreach {label spec} [list arbiter $eco_arbiter lane_gate $eco_lane_gate] {
      if {abs([$box getDX] - [dict get $spec width] * $dbu) < 1 && \
          abs([$box getDY] - [dict get $spec rows] * $row_height) < 1} {
        dict lappend rooms $label [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend room_blockages $label $blockage
      }
    }
  }
  if {![dict size $ecos]} { error "no ECO room selected" }
  foreach label [dict keys $ecos] {
    if {![dict exists $rooms $label] || [llength [dict get $rooms $label]] != 1} {
      error "no single partial blockage of the $label room's size"
    }
    dict set rooms $label [lindex [dict get $rooms $label] 0]
  }

  # CLOCK LEAVES
  # Each clk net is labelled with the gate nearest above it, a root gate by its own name, or clk
  # where no gate is. A leaf drives registers and no repeater, as the tree's last level does.
  set root_of {}
  foreach prefix $root_gates {
    foreach inst [$block getInsts] {
      if {[string match "$prefix.*" [$inst getName]] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        dict set root_of [$inst getName] $prefix
      }
    }
  }
  if {[dict size $root_of] != [llength $root_gates]} { error "found [dict size $root_of] root clock gates" }
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on port clk" }
  set above [dict create [[$port getNet] getName] clk]
  set leaves {}
  set frontier [list [$port getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set gate [dict get $above [$net getName]]
      set kinds {}
      foreach load [loads_of $net] {
        set kind [clock_kind $load]
        lappend kinds $kind
        if {$kind ne "repeater" && $kind ne "gate"} continue
        set inst [$load getInst]
        set out [output_of $inst]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set below $gate
        if {$kind eq "gate"} {
          set below [expr {[dict exists $root_of [$inst getName]] ? [dict get $root_of [$inst getName]] : [$inst getName]}]
        }
        dict set above [[$out getNet] getName] $below
        lappend next [$out getNet]
      }
      set driver [driver_of $net]
      if {"sink" in $kinds && "repeater" ni $kinds && $driver ne "NULL"} {
        dict lappend leaves $gate [list $net [center [$driver getInst]] [$driver getInst]]
      }
    }
    set frontier $next
  }

  # SCAN CHAINS
  # Each chain is followed from its scan input, through buffers and hold delays, to a scan data
  # pin, then on from that flop's outputs, until the scan output is reached.
  set chain_flops {}
  set chain_count 0
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on scan_in\[$chain\]" }
    set starts [list [$port getNet]]
    set seen {}
    set length 0
    while 1 {
      set next_flop ""
      set ended 0
      set frontier $starts
      while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} { set ended 1 }
        }
        foreach load [loads_of $net] {
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if {[[$load getMTerm] getName] eq "SCD"} {
            if {$next_flop ne ""} { error "chain $chain forks after $length flops" }
            set next_flop $inst
          } elseif {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
            set out [output_of $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
          }
        }
      }
      if {$next_flop eq ""} break
      incr length
      lappend chain_flops [list $chain $next_flop [center $next_flop]]
      set starts {}
      foreach iterm [$next_flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend starts [$iterm getNet] }
      }
    }
    if {!$ended || $length == 0} { error "chain $chain does not reach scan_out\[$chain\] ($length flops)" }
    incr chain_count
    puts "scan chain $chain: $length flops"
  }

  # FILL
  # Fill comes out first, as for a real ECO, and is not counted among the instances. The rest
  # is fixed in place for the placer and recorded.
  set fill 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
      incr fill
    }
  }
  set before {}
  set status {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  set instances [dict size $before]
  puts "base: $instances instances, $fill fill cells taken out"
}

foreach {label eco} $ecos {
  guarded ECO_DRY_RUN {
    lassign [dict get $rooms $label] x1 y1 x2 y2

    # NEW CELLS
    # Flops start at the middle of the room and gates on a grid across it, all left for the placer.
    set cells {}
    for {set index 0} {$index < [dict get $eco flops]} {incr index} {
      lappend cells [list $flop_master eco_${label}_flop_$index]
    }
    set index 0
    foreach {master count} [dict get $eco gates] {
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend cells [list $master eco_${label}_gate_$index]
        incr index
      }
    }
    set rows [expr {($y2 - $y1) / $row_height}]
    set columns [expr {int(ceil(double([llength $cells]) / $rows))}]
    set pitch [expr {($x2 - $x1) / $columns}]
    set added {}
    set flops {}
    set slot 0
    foreach cell $cells {
      lassign $cell master name
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      if {$inst eq "NULL"} { error "could not create $name of $master" }
      if {[string match *_flop_* $name]} {
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {$y1 + ($rows / 2 + [llength $flops]) * $row_height}]
        lappend flops $inst
      } else {
        set x [expr {$x1 + round(($slot / $rows + 0.5) * $pitch)}]
        set y [expr {$y1 + ($slot % $rows) * $row_height}]
        incr slot
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    set group_name [dict get $eco group]
    if {$group_name ne ""} {
      set group [$block findGroup $group_name]
      if {$group eq "NULL"} { error "no group $group_name" }
      foreach inst $added { $group addInst $inst }
    }
    dict for {name state} $status {
      if {$state eq "PLACED"} { [$block findInst $name] setPlacementStatus FIRM }
    }

    # A fence keeps the cells of other groups out of the part of the room that it covers.
    foreach region [$block getRegions] {
      set members [$region getGroups]
      if {$group_name ne "" && [lsearch -exact [lmap member $members { $member getName }] $group_name] >= 0} continue
      foreach box [$region getBoundaries] {
        set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
        set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
        if {$dx <= 0 || $dy <= 0} continue
        puts [format "eco %s: %.0f of %.0f um2 of the room lie in the %s fence, closed to the ECO's cells" $label \
          [expr {[microns $dx] * [microns $dy]}] [expr {[microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}] \
          [$region getName]]
      }
    }

    # The room's blockage is released for the ECO, because the placer keeps every cell out of it.
    set blockage [lindex [dict get $room_blockages $label] 0]
    set density [$blockage getMaxDensity]
    odb::dbBlockage_destroy $blockage

    # PLACEMENT
    set legal 1
    set problem ""
    if {[catch {detailed_placement} message]} {
      set legal 0
      set problem ", placer: [lindex [split $message \n] 0]"
    } elseif {[catch {check_placement -verbose} message]} {
      set legal 0
      set problem ", check_placement: [lindex [split $message \n] 0]"
    }
    verdict $legal [format "eco %s placement: %d new cells legalized, check_placement %s%s" $label \
      [llength $added] [expr {$legal ? "clean" : "failed"}] $problem]

    set moved {}
    set count 0
    dict for {name place} $before {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved $name
      }
      incr count
    }
    verdict [expr {![llength $moved]}] [format "eco %s moved: %d of %d instances moved%s" $label \
      [llength $moved] $count [expr {[llength $moved] ? ", first: [lrange $moved 0 4]" : ""}]]

    set margin [expr {$margin_rows * $row_height}]
    set outside 0
    set worst 0
    set used_rows {}
    foreach inst $added {
      set box [$inst getBBox]
      set out [expr {max(0, $x1 - [$box xMin], [$box xMax] - $x2, $y1 - [$box yMin], [$box yMax] - $y2)}]
      set worst [expr {max($worst, $out)}]
      if {$out > $margin} { incr outside }
      lappend used_rows [expr {([$box yMin] - $y1) / $row_height}]
    }
    verdict [expr {$outside == 0}] [format [join {
      "eco %s room: %d of %d new cells outside the blockage at %.2f %.2f %.2f %.2f grown by %d rows,"
      "furthest %.2f um out, in rows %d to %d (the room's are 0 to %d)"}] \
      $label $outside [llength $added] [microns $x1] [microns $y1] [microns $x2] [microns $y2] $margin_rows \
      [microns $worst] [tcl::mathfunc::min {*}$used_rows] [tcl::mathfunc::max {*}$used_rows] [expr {$rows - 1}]]

    set share [expr {100.0 * ([llength $added] + [llength $moved]) / $instances}]
    verdict [expr {$share <= $share_limit}] [format \
      "eco %s share: %d added and %d moved of %d instances, %.2f%% (limit %.0f%%)" $label [llength $added] \
      [llength $moved] $instances $share $share_limit]

    # CLOCK JOIN
    # Each new flop takes the nearest leaf that still has a free slot, measured to that leaf's
    # nearest sink, since the ECO's clock wire taps the leaf's wiring there.
    set gate [dict get $eco clock]
    if {![dict exists $leaves $gate]} { error "no leaf below $gate" }
    set joined {}
    set far {}
    foreach flop $flops {
      set here [center $flop]
      set best ""
      set spare ""
      foreach leaf [dict get $leaves $gate] {
        lassign $leaf net point driver
        set cost ""
        foreach load [loads_of $net] {
          if {[$load getInst] in $flops} continue
          set reach [distance $here [center [$load getInst]]]
          if {$cost eq "" || $reach < $cost} { set cost $reach }
        }
        if {$cost eq ""} continue
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $driver $point] }
        if {[llength [loads_of $net]] < $fanout_limit && ($spare eq "" || $cost < [lindex $spare 0])} {
          set spare [list $cost $net]
        }
      }
      if {$spare eq ""} { error "no leaf below $gate has a free slot" }
      lassign $spare cost net
      set driver [[driver_of $net] getInst]
      set point [center $driver]
      set before_join [llength [loads_of $net]]
      if {$cost > $join_reach * $dbu} { lappend far [$flop getName] }
      [$flop findITerm CLK] connect $net
      dict lappend joined [$net getName] [$flop getName]
      puts [format "join %s: leaf %s below %s, nearest sink %.1f um away, driver %s %.1f um away, %d sinks before" \
        [$flop getName] [$net getName] $gate [microns $cost] [$driver getName] [microns [distance $here $point]] \
        $before_join]
      if {[lindex $best 1] ne $net} {
        puts [format "join %s: the nearest leaf, %s at %.1f um, is full" [$flop getName] \
          [[lindex $best 1] getName] [microns [lindex $best 0]]]
      }
    }
    set over {}
    set counts {}
    dict for {name members} $joined {
      set sinks [llength [loads_of [$block findNet $name]]]
      lappend counts "$name $sinks"
      if {$sinks > $fanout_limit} { lappend over $name }
    }
    verdict [expr {[llength $flops] > 0 && ![llength $over] && ![llength $far]}] [format \
      "eco %s clock: %d flops on %d leaves below %s, sinks after the join: %s (limit %d), %d taps over %.0f um" \
      $label [llength $flops] [dict size $joined] $gate [join $counts ", "] $fanout_limit [llength $far] $join_reach]

    # SCAN NEIGHBOURS
    set found 0
    foreach flop $flops {
      set here [center $flop]
      set best ""
      foreach entry $chain_flops {
        lassign $entry chain inst point
        set cost [distance $here $point]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $inst] }
      }
      if {$best eq ""} continue
      lassign $best cost chain inst
      incr found
      puts [format "scan %s: chain %d, next to %s, %.1f um away" [$flop getName] $chain [$inst getName] \
        [microns $cost]]
    }
    verdict [expr {$found == [llength $flops]}] [format \
      "eco %s scan: %d of %d new flops have a chain flop nearby, on %d chains of %d flops" $label $found \
      [llength $flops] $chain_count [llength $chain_flops]]

    # UNDO
    foreach inst $added { odb::dbInst_destroy $inst }
    dict for {name state} $status { [$block findInst $name] setPlacementStatus $state }
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setMaxDensity $density
  }
}
finish ECO_DRY_RUN
