source flow/settings.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/stitch.odb
read_sdc $flow_sdc
source $rc_script
if {[file exists tools/hooks/estimates.tcl]} { source tools/hooks/estimates.tcl }
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$row_height getHeight]) / $dbu}]

source flow/net_procs.tcl

# ECO HOOKS
# The kept buffer and register that the ECOs re-drive keep their cells through every repair
# from here on. They are marked only after the scan chains are stitched through them.
foreach name $hook_cells { [$block findInst $name] setDoNotTouch 1 }

# The net at the top of a clock branch (a clock gate's output or a port), and 1 where an odd
# number of inverters lies between it and the given net
proc branch_root {net} {
  set inversions 0
  while 1 {
    if {[llength [$net getBTerms]]} { return [list [$net getName] [expr {$inversions % 2}]] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list [$net getName] [expr {$inversions % 2}]] }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [list [$net getName] [expr {$inversions % 2}]] }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
}

set eco_regions [eco_boxes]

proc leaf_limit {net} {
  global leaf_size eco_leaf_size
  expr {[net_region $net] eq "" ? $leaf_size : $eco_leaf_size}
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers that they exchange data with. Their clock pins are taken off before the tree is
# built, and each then gets a buffer of its own at the pin, driven from the same net as the leaf
# buffer of those registers, so that it arrives with them.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $sram_clock_pins {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# TREE
clock_tree_synthesis -sink_clustering_size $cluster_size {*}[expr {$max_sink_slew ne "" ? [list -max_sink_slew $max_sink_slew] : {}}]

# Clock leaves, each with the root of its branch and its inversions. The clock pins of flops
# and of clock gates are the sinks.
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(s?dfrbp|slgcp)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    dict set leaves [$net getName] [branch_root $net]
  }
  return $leaves
}

proc is_flop {inst} {
  regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]
}

# Registers that take a port's read data, or else those that drive its inputs, through at most
# four gates
proc port_registers {inst port} {
  set found {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 5 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [loads_of $net] {
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[is_flop $cell]} {
          if {[[$load getMTerm] getName] eq "D"} { dict set found [$cell getName] $cell }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  if {[dict size $found]} { return [dict values $found] }

  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[regexp "^${port}_(DIN|ADDR|MEN|WEN|REN)" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 5 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[is_flop $cell]} {
        dict set found [$cell getName] $cell
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set frontier [lsort -unique $next]
  }
  dict values $found
}

# Arrival of the clock at a tree net: at its driver's output, with the tree as built and wires
# estimated from placement. The earlier of the rising and falling arrivals is the one from the
# clock's rising edge, on inverted nets as well.
proc net_arrival {net} {
  set driver [driver_of $net]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}
if {$sram_clock_lead > 0} {
  set db [ord::get_db]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set leaves [clock_leaves]
foreach entry $sram_pins {
  lassign $entry pin root_name
  set inst [$pin getInst]
  set pin_name [[$pin getMTerm] getName]
  set port [string index $pin_name 0]
  set box [$pin getBBox]
  set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # The leaf with most of the port's registers, else the nearest leaf of the branch, whose
  # driver's input net has room for one more
  set votes {}
  foreach register [port_registers $inst $port] {
    dict incr votes [[[$register findITerm CLK] getNet] getName]
  }
  set candidates {}
  dict for {name root} $leaves {
    if {$root ne [list $root_name 0]} continue
    set leaf_driver [[driver_of [$block findNet $name]] getInst]
    if {![is_repeater $leaf_driver]} continue
    set count [expr {[dict exists $votes $name] ? [dict get $votes $name] : 0}]
    lappend candidates [list $name $count [distance [center $leaf_driver] $pin_point] $leaf_driver]
  }
  set best ""
  foreach candidate [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $candidates]] {
    lassign $candidate name count far leaf_driver
    set parent [[$leaf_driver findITerm A] getNet]
    if {[llength [loads_of $parent]] >= $leaf_size} continue
    set best [list $name $count $leaf_driver $parent]
    break
  }
  if {$best eq ""} { error "no leaf with room above the registers of [$inst getName]/$pin_name" }
  lassign $best name count leaf_driver parent

  # EARLIER CLOCK AT THE BANKS
  # With a lead set, the bank's clock buffer hangs higher up the same branch: on the first net
  # above its leaf whose arrival is at least the lead ahead of the leaf driver's input and that
  # has room, else on the one with the most lead that has room. Its cell keeps the leaf's sense
  # across the inverters passed.
  set master [$leaf_driver getMaster]
  set lead ""
  if {$sram_clock_lead > 0} {
    set inverting [string match sg13g2_inv_* [$master getName]]
    set base [net_arrival $parent]
    set net $parent
    set best_lead ""
    while 1 {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
      if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} { set inverting [expr {!$inverting}] }
      set net [[[$driver getInst] findITerm A] getNet]
      if {[driver_of $net] eq "NULL"} break
      if {[llength [loads_of $net]] >= $leaf_size} continue
      set ahead [expr {$base - [net_arrival $net]}]
      if {$best_lead eq "" || $ahead > [lindex $best_lead 0]} { set best_lead [list $ahead $net $inverting] }
      if {$ahead >= $sram_clock_lead} break
    }
    if {$best_lead ne ""} {
      lassign $best_lead ahead parent inverting
      set size [lindex [split [$master getName] _] end]
      set master [$db findMaster [expr {$inverting ? "sg13g2_inv_$size" : "sg13g2_buf_$size"}]]
      set lead [format ", %.3f ns earlier from %s" $ahead [$parent getName]]
    } else {
      set lead ", no net above with room"
    }
  }

  set buffer [odb::dbInst_create $block $master "clkbuf_sram_[string map {. _} [$inst getName]]_$pin_name"]
  set net [odb::dbNet_create $block "clknet_sram_[string map {. _} [$inst getName]]_$pin_name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [output_of $buffer] connect $net
  $pin connect $net
  set row_gap [expr {round(2 * $row_height * $dbu)}]
  set y [expr {[$box yMin] > [lindex [center $inst] 1] ? [$box yMax] + $row_gap : [$box yMin] - $row_gap}]
  $buffer setLocation [lindex $pin_point 0] $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s/%s: own buffer beside the leaf %s of %d of its registers%s" \
    [$inst getName] $pin_name $name $count $lead]
}

# GATES HUNG HIGHER
# A gate named in raised_gates takes its clock from the nearest net of its branch, of the same
# sense and with room, that the estimate puts between the given lead and 0.25 ns more ahead of
# its own.
if {[dict size $raised_gates]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
dict for {name lead} $raised_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "raised gate $name not found" }
  set clock_pin [$gate findITerm CLK]
  set own [$clock_pin getNet]
  lassign [branch_root $own] root_name sense
  set base [net_arrival $own]
  set here [center $gate]
  set best ""
  foreach net [tree_nets [$block findNet $root_name]] {
    if {$net eq $own || [driver_of $net] eq "NULL" || [llength [loads_of $net]] >= $leaf_size} continue
    if {[lindex [branch_root $net] 1] != $sense} continue
    set ahead [expr {$base - [net_arrival $net]}]
    if {$ahead < $lead || $ahead > $lead + 0.25} continue
    set far [distance $here [center [[driver_of $net] getInst]]]
    if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $net $ahead] }
  }
  if {$best eq ""} { error "no net of $name's branch is $lead to [expr {$lead + 0.25}] ns ahead with room" }
  lassign $best far net ahead
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "GATE %s now clocked from %s, %.3f ns ahead, %.1f um away" $name [$net getName] $ahead \
    [expr {double($far) / $dbu}]]
}

# ECO LEAVES
# New flops of an ECO join an existing leaf in its region, so those leaves keep spare slots. A
# full leaf there gives half its sinks to a new leaf buffer, driven from the nearest net of the
# same branch that drives leaves and has room, its own parent first. Failing that, single
# sinks move to a leaf of the branch nearby. It runs before repair, and again once the cells
# have their final places.
proc split_leaf {net parent master} {
  global block
  set loads [lmap load [loads_of $net] { expr {[is_repeater [$load getInst]] ? [continue] : $load} }]
  set ordered [lsort -integer -index 0 [lmap load $loads { list [lindex [center [$load getInst]] 0] $load }]]
  set half [lmap entry [lrange $ordered [expr {[llength $ordered] / 2}] end] { lindex $entry 1 }]
  set buffer [odb::dbInst_create $block $master [unused_name "[[[driver_of $net] getInst] getName]_eco"]]
  set new_net [odb::dbNet_create $block [unused_name "[$net getName]_eco"]]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [output_of $buffer] connect $new_net
  set x 0
  set y 0
  foreach load $half {
    lassign [center [$load getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
    $load disconnect
    $load connect $new_net
  }
  $buffer setLocation [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]
  $buffer setPlacementStatus PLACED
}

proc free_eco_leaves {} {
  global block dbu leaf_size eco_leaf_size eco_parent_reach eco_move_reach
  set leaves [clock_leaves]

  # Nets that drive leaf buffers, each with the cell of one of its leaf buffers
  set parents {}
  dict for {name root} $leaves {
    set driver [driver_of [$block findNet $name]]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    dict set parents [$parent getName] [list $root [[$driver getInst] getMaster]]
  }

  set split 0
  set moved 0
  dict for {name root} $leaves {
    set net [$block findNet $name]
    if {[net_region $net] eq "" || [llength [loads_of $net]] <= $eco_leaf_size} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    set here [center [$driver getInst]]
    set own_parent [[[$driver getInst] findITerm A] getNet]
    # A net below this one can't drive its new half, which would close a loop.
    set below [lmap other [tree_nets $net] { $other getName }]

    set best ""
    dict for {parent_name entry} $parents {
      lassign $entry parent_root master
      if {$parent_root ne $root || $parent_name in $below} continue
      set parent [$block findNet $parent_name]
      set parent_driver [driver_of $parent]
      if {$parent_driver eq "NULL" || [llength [loads_of $parent]] >= $leaf_size} continue
      set cost [expr {$parent_name eq [$own_parent getName] ? -1 : \
        [distance $here [center [$parent_driver getInst]]]}]
      if {$cost > $eco_parent_reach * $dbu} continue
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $parent $master] }
    }
    if {$best ne ""} {
      split_leaf $net [lindex $best 1] [lindex $best 2]
      incr split
      continue
    }

    while {[llength [set loads [loads_of $net]]] > $eco_leaf_size} {
      set best ""
      foreach load $loads {
        if {[is_repeater [$load getInst]]} continue
        set point [center [$load getInst]]
        dict for {other other_root} $leaves {
          if {$other eq $name || $other_root ne $root} continue
          set other_net [$block findNet $other]
          set other_driver [driver_of $other_net]
          if {$other_driver eq "NULL" || ![is_repeater [$other_driver getInst]]} continue
          if {[llength [loads_of $other_net]] >= [leaf_limit $other_net]} continue
          set cost [distance $point [center [$other_driver getInst]]]
          if {$cost > $eco_move_reach * $dbu} continue
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $load $other_net] }
        }
      }
      if {$best eq ""} { error "no leaf near $name has room for its extra sinks" }
      lassign $best cost load other_net
      $load disconnect
      $load connect $other_net
      incr moved
    }
  }
  puts "ECO LEAVES $split leaves split, $moved sinks moved to other leaves"
}

free_eco_leaves

# FENCED LEAVES
# The tree builder may put registers of two fences on one leaf, such as the read registers at
# the pin edges of two banks on either side of a macro, and their wire then runs around the
# macros. With split_fenced_leaves, each further fence's registers on such a leaf get a leaf
# buffer of their own, driven from the leaf's parent where it has room, and the leaf driver keeps
# the largest group.
proc split_fenced_leaves {} {
  global block leaf_size
  set split 0
  set kept 0
  dict for {name root} [clock_leaves] {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    set groups {}
    foreach load [loads_of $net] {
      if {[[$load getInst] isDoNotTouch]} continue
      set group [[$load getInst] getGroup]
      dict lappend groups [expr {$group eq "NULL" ? "-" : [$group getName]}] $load
    }
    if {[dict size $groups] < 2} continue
    set sizes [lsort -integer -decreasing -index 1 [lmap key [dict keys $groups] { list $key [llength [dict get $groups $key]] }]]
    set parent [[[$driver getInst] findITerm A] getNet]
    set master [[$driver getInst] getMaster]
    foreach entry [lrange $sizes 1 end] {
      set key [lindex $entry 0]
      if {[llength [loads_of $parent]] >= $leaf_size} {
        puts "FENCED LEAF $name: no room above for its registers in $key"
        incr kept
        continue
      }
      set loads [dict get $groups $key]
      set buffer [odb::dbInst_create $block $master [unused_name "[[$driver getInst] getName]_fence"]]
      set new_net [odb::dbNet_create $block [unused_name "${name}_fence"]]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [output_of $buffer] connect $new_net
      set x 0
      set y 0
      foreach load $loads {
        lassign [center [$load getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
        $load disconnect
        $load connect $new_net
      }
      $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
  puts "FENCED LEAVES $split leaf buffers added for registers of another fence, $kept groups left without room"
}
if {$split_fenced_leaves} { split_fenced_leaves }

# PORT BUDGETS AND REPAIR
# The constraints are read again so that port delays count from the built tree.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -cap_margin $cap_margin
detailed_placement
free_eco_leaves
puts "ECO FANOUT [spare_tree_fanout [spare_tree_roots]] buffers added to the scan-enable, test and reset trees"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
source flow/timing_summary.tcl
file mkdir $build_dir/reports
set report $build_dir/reports/cts_timing.rpt
set channel [open $report w]
timing_summary cts $channel
close $channel
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# LEAF REPORT
# Leaves by the clock gate (or clock port) above them and by fanout, then each leaf in the ECO regions.
proc gate_above {net} {
  set root [$::block findNet [lindex [branch_root $net] 0]]
  set driver [driver_of $root]
  if {$driver eq "NULL"} { return [[lindex [$root getBTerms] 0] getName] }
  return [[$driver getInst] getName]
}
set leaves [clock_leaves]
set table {}
set region_lines {}
dict for {name root} $leaves {
  set net [$block findNet $name]
  set fanout [llength [loads_of $net]]
  set gate [gate_above $net]
  dict set table $gate $fanout [expr {[dict exists $table $gate $fanout] ? [dict get $table $gate $fanout] + 1 : 1}]
  set region [net_region $net]
  if {$region ne ""} {
    set driver [driver_of $net]
    set driver_name [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
    lappend region_lines [format "%-10s %-40s %-32s %6d %5d" $region $driver_name $gate $fanout \
      [expr {$leaf_size - $fanout}]]
  }
}
set channel [open $build_dir/reports/cts_leaves.rpt w]
set header [format "%-32s" gate]
for {set fanout 1} {$fanout <= $leaf_size + 1} {incr fanout} { append header [format " %5s" f$fanout] }
puts $channel "$header  leaves  sinks"
foreach gate [lsort [dict keys $table]] {
  set line [format "%-32s" $gate]
  set count 0
  set sinks 0
  for {set fanout 1} {$fanout <= $leaf_size + 1} {incr fanout} {
    set leaves_here [expr {[dict exists $table $gate $fanout] ? [dict get $table $gate $fanout] : 0}]
    append line [format " %5d" $leaves_here]
    incr count $leaves_here
    incr sinks [expr {$leaves_here * $fanout}]
  }
  puts $channel [format "%s  %6d %6d" $line $count $sinks]
}
puts $channel ""
puts $channel [format "%-10s %-40s %-32s %6s %5s" region "leaf driver" gate fanout spare]
foreach line [lsort $region_lines] { puts $channel $line }

# The scan-enable, test and reset trees in the same regions
puts $channel ""
puts $channel [format "%-10s %-40s %-32s %6s %5s" region "net" tree fanout spare]
set tree_lines {}
foreach name $eco_spare_trees root [spare_tree_roots] {
  foreach net [tree_nets $root] {
    set region [net_region $net]
    if {$region eq ""} continue
    set fanout [llength [loads_of $net]]
    lappend tree_lines [format "%-10s %-40s %-32s %6d %5d" $region [$net getName] $name $fanout \
      [expr {$leaf_size - $fanout}]]
  }
}
foreach line [lsort $tree_lines] { puts $channel $line }
close $channel

# CHECKPOINT
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
