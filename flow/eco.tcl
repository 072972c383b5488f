source flow/settings.tcl
source flow/timing_summary.tcl
set_thread_count $thread_count

set base_dir $::env(ECO_BASE)
set room_label $::env(ECO_ROOM)
source $::env(ECO_CONE)

# The database escapes the brackets in a name that synthesis escaped whole, and so do new names.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc plain {name} { string map {\\ {}} $name }
proc db_connection {connection} {
  if {[lindex $connection 0] ne "new"} { return $connection }
  list new [db_name [lindex $connection 1]]
}
set eco_cells [lmap cell $eco_cells {
  lassign $cell name master kind pins
  set mapped {}
  foreach {pin connection} $pins { lappend mapped $pin [db_connection $connection] }
  list [db_name $name] $master $kind $mapped
}]
set eco_hooks [lmap hook $eco_hooks { lreplace $hook 2 2 [db_connection [lindex $hook 2]] }]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
if {[file exists tools/hooks/estimates.tcl]} { source tools/hooks/estimates.tcl }
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
if {[file exists $base_dir/groute.adjustments]} {
  set input [open $base_dir/groute.adjustments]
  set layer_adjustments [string trim [read $input]]
  close $input
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/net_procs.tcl

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# BASE WIRING
# Faults that the base's own wiring already has (a loop the router left) are counted here, so
# that the edit is held only to adding none.
set base_wiring_faults [check_wiring]

# BASE TIMING
read_spef $base_dir/final.spef
set channel [open $report_dir/eco_timing.rpt w]
timing_summary base $channel

# BASE STATE
# Places, status and dont_touch of every base instance, fill aside, to restore and compare later
set before {}
set status {}
set kept {}
set masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set status $name [$inst getPlacementStatus]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before $name [list {*}[$inst getLocation] [$inst getOrient]]
  dict set masters $name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} { dict set kept $name 1 }
}
set base_count [dict size $before]
set connections {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set connections [list [$inst getName] [[$iterm getMTerm] getName]] [$net getName]
    }
  }
}
set base_nets {}
foreach net [$block getNets] { dict set base_nets [$net getName] 1 }

# ROOM
set room ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] <= 0} continue
  set box [$blockage getBBox]
  set spec [set eco_$room_label]
  if {abs([$box getDX] - [dict get $spec width] * $dbu) < 1 && \
      abs([$box getDY] - [dict get $spec rows] * $row_height) < 1} {
    if {$room ne ""} { error "two partial blockages fit the $room_label room" }
    set room [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set room_blockage $blockage
  }
}
if {$room eq ""} { error "no partial blockage of the $room_label room's size" }
lassign $room room_x1 room_y1 room_x2 room_y2
puts [format "ECO ROOM %s at %.2f %.2f %.2f %.2f" $room_label [microns $room_x1] [microns $room_y1] \
  [microns $room_x2] [microns $room_y2]]

# Fill comes out of the room and two rows around it, and nowhere else, so that the new cells
# and their buffers can only land there.
set margin_rows 2
set margin [expr {$margin_rows * $row_height}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {[$box xMin] < $room_x1 - $margin || [$box xMax] > $room_x2 + $margin || \
      [$box yMin] < $room_y1 - $margin || [$box yMax] > $room_y2 + $margin} continue
  odb::dbInst_destroy $inst
  incr fill_removed
}
puts "ECO FILL $fill_removed fill cells taken out of the room"

global_route -start_incremental

# NEW CELLS
# Flops take the scan twin that the flow swaps in. Connections to the base wait until the cells
# are placed, since a base net with little spare fanout is joined through its nearest buffer.
set new_cells {}
set new_nets {}
set anchored {}
set joins {}
set touched {}

proc new_net {name} {
  global block new_nets
  if {[dict exists $new_nets $name]} { return [dict get $new_nets $name] }
  if {[$block findNet $name] ne "NULL"} { error "net $name exists in the base" }
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  return $net
}

proc base_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no base net $name" }
  return $net
}

proc free_instance {inst} {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}

foreach cell $eco_cells {
  lassign $cell name master kind pins
  if {$kind eq "flop"} {
    if {![dict exists $scan_twins $master]} { error "$master of $name has no scan twin" }
    set master [dict get $scan_twins $master]
  }
  if {[$block findInst $name] ne "NULL"} { error "instance $name exists in the base" }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "could not create $name of $master" }
  dict set new_cells $name $inst
  foreach {pin connection} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$master has no pin $pin" }
    lassign $connection type value detail
    switch $type {
      new { $iterm connect [new_net $value] }
      base { dict lappend anchored $value $iterm }
      pin {
        set owner [$block findInst $value]
        free_instance $owner
        set net [new_net [unused_name "${name}_$detail"]]
        [$owner findITerm $detail] connect $net
        $iterm connect $net
      }
      clock - tree { dict lappend joins $name [list $pin {*}$connection] }
      default { error "unknown connection $connection on $name/$pin" }
    }
  }
}
set flops {}
foreach cell $eco_cells {
  if {[lindex $cell 2] eq "flop"} { lappend flops [dict get $new_cells [lindex $cell 0]] }
}
puts "ECO CELLS [dict size $new_cells] new cells, [llength $flops] of them flops, [dict size $new_nets] new nets"

# PLACEMENT
# Each new cell starts at the mean of the nets that it joins, each net at the mean of its
# pins; base pins stay where they are and the room bounds the rest. The placer then legalizes
# the new cells with every base instance fixed.
set fixed_points {}
set members {}
foreach cell $eco_cells {
  lassign $cell name master kind pins
  foreach {pin connection} $pins {
    lassign $connection type value
    if {$type eq "new"} {
      dict lappend members $value $name
    } elseif {$type eq "base"} {
      set net [base_net $value]
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        set point [center [$driver getInst]]
      } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set point [list [$box xMin] [$box yMin]]
      }
      dict lappend members "base:$value:$name:$pin" $name
      dict lappend fixed_points "base:$value:$name:$pin" $point
    }
  }
}
foreach hook $eco_hooks {
  lassign $hook inst_name pin connection
  lassign $connection type value
  if {$type eq "new"} { dict lappend fixed_points $value [center [$block findInst $inst_name]] }
}

set places {}
set room_center [list [expr {($room_x1 + $room_x2) / 2}] [expr {($room_y1 + $room_y2) / 2}]]
dict for {name inst} $new_cells { dict set places $name $room_center }
for {set round 0} {$round < 40} {incr round} {
  set sums {}
  dict for {net names} $members {
    set xs [lmap name $names { lindex [dict get $places $name] 0 }]
    set ys [lmap name $names { lindex [dict get $places $name] 1 }]
    if {[dict exists $fixed_points $net]} {
      foreach point [dict get $fixed_points $net] { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    foreach name $names { dict lappend sums $name [list $x $y] }
  }
  dict for {name points} $sums {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set x [expr {min(max($x, $room_x1), $room_x2)}]
    set y [expr {min(max($y, $room_y1), $room_y2)}]
    dict set places $name [list $x $y]
  }
}

# New cells join the fence whose region holds the room, and the room's blockage is lifted
# while they are placed, since the placer keeps every cell out of it.
set room_group NULL
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[inside $room_center [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      set room_group [lindex [$region getGroups] 0]
    }
  }
}
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y - $row_height / 2)}]
  $inst setPlacementStatus PLACED
  if {$room_group ne "NULL"} { $room_group addInst $inst }
}
# The blockage stays lifted, since check_placement takes the cells under it for cells off the rows.
odb::dbBlockage_destroy $room_blockage

proc hold_base {} {
  global block status
  dict for {name state} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $state eq "PLACED"} { $inst setPlacementStatus FIRM }
  }
}
proc release_base {} {
  global block status
  dict for {name state} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $state }
  }
}

# Instances that the base lacks
proc added_instances {} {
  global block status
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name]} { lappend added $inst }
  }
  return $added
}

# Base instances that left their place, a list of names
proc moved_instances {} {
  global block before
  set moved {}
  dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $name }
  }
  return $moved
}
proc check_frozen {step} {
  set moved [moved_instances]
  if {[llength $moved]} { error "$step moved [llength $moved] base instances: [lrange $moved 0 9]" }
}

proc place_new {} {
  global room_group
  foreach inst [added_instances] {
    if {$room_group ne "NULL" && [$inst getGroup] eq "NULL"} { $room_group addInst $inst }
  }
  hold_base
  detailed_placement
  release_base
  check_frozen detailed_placement
}
place_new

# CONNECTIONS TO THE BASE
# A base net takes the new loads where it has room for them, or else the nearest net behind one
# of its buffers that has. Where no net has room for all, one new buffer on the nearest net with
# a free slot drives them. Where every net is full, the new buffer also takes the base load
# nearest to the new ones, to free its slot. Kept buffers are passed by, since a hook's output
# changes with the ECO.
proc buffer_nets {root} {
  set nets [list $root]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [loads_of $net] {
        set inst [$load getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
  return $nets
}

proc pin_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc net_point {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} { return [center [$driver getInst]] }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [$box xMin] [$box yMin]
}

set fanout_buffers 0
set moved_loads {}
proc attach {root_name iterms} {
  global leaf_size block touched fanout_buffers eco_name moved_loads
  set root [base_net $root_name]
  set here [pin_center $iterms]
  set ranked {}
  foreach net [buffer_nets $root] {
    set spare [expr {$leaf_size - [llength [loads_of $net]]}]
    if {$spare > 0} { lappend ranked [list [distance $here [net_point $net]] $spare $net] }
  }
  set ranked [lsort -integer -index 0 $ranked]
  foreach entry $ranked {
    lassign $entry far spare net
    if {$spare >= [llength $iterms]} {
      foreach iterm $iterms { $iterm connect $net }
      dict set touched [$net getName] $net
      return
    }
  }
  set taken {}
  if {[llength $ranked]} {
    set net [lindex $ranked 0 2]
  } else {
    set nearest ""
    foreach net [buffer_nets $root] {
      foreach load [loads_of $net] {
        if {[[$load getInst] isDoNotTouch]} continue
        set far [distance $here [center [$load getInst]]]
        if {$nearest eq "" || $far < [lindex $nearest 0]} { set nearest [list $far $net $load] }
      }
    }
    if {$nearest eq "" || [llength $iterms] >= $leaf_size} { error "no net of $root_name's tree can take a buffer" }
    lassign $nearest far net taken
    $taken disconnect
    lappend moved_loads "[[$taken getInst] getName]/[[$taken getMTerm] getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] \
    [unused_name ${eco_name}_fanout_buffer]]
  set output [odb::dbNet_create $block [unused_name ${eco_name}_fanout]]
  [$buffer findITerm A] connect $net
  [output_of $buffer] connect $output
  foreach iterm [concat $iterms $taken] { $iterm connect $output }
  lassign $here x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  incr fanout_buffers
}

dict for {name iterms} $anchored { attach $name $iterms }

# HOOK PINS
# The hook cells are kept through the flow; they are freed for the new connection only.
set old_nets {}
set hooks_changed 0
foreach hook $eco_hooks {
  lassign $hook inst_name pin connection
  lassign $connection type value
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no hook $inst_name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$type eq "base" && $old ne "NULL" && [$old getName] eq [[base_net $value] getName]} {
    puts "ECO HOOK $inst_name/$pin keeps [$old getName]"
    continue
  }
  free_instance $inst
  $iterm disconnect
  if {$old ne "NULL"} { lappend old_nets $old }
  switch $type {
    new { $iterm connect [new_net $value] }
    base { attach $value [list $iterm] }
    default { error "hook $inst_name/$pin cannot take $connection" }
  }
  incr hooks_changed
  puts "ECO HOOK $inst_name/$pin now on [[$iterm getNet] getName]"
}

# OLD HOOK NETS
# Gates of the base that fed only the old hook inputs stay where they are, unloaded, so that the
# frozen placement loses no cell. A net left with other pins is routed again to them, and one
# left with its driver alone goes, which leaves that output open.
set removed {}
set unloaded 0
foreach net $old_nets {
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
    dict set touched [$net getName] $net
  } else {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr unloaded
  }
}
puts "ECO OLD NETS [llength $old_nets] nets fed the hook pins, $unloaded of them are left with their driver alone"

# CLOCK LEAVES
# Each clock net is labelled with the gate nearest above it, or with its port where no gate is,
# and with the port at the root. A leaf drives sinks and no repeater.
proc clock_leaves {ports} {
  global block
  set leaves {}
  foreach port_name $ports {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on clock port $port_name" }
    set labels [dict create [[$port getNet] getName] $port_name]
    set frontier [list [$port getNet]]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        set label [dict get $labels [$net getName]]
        set sinks 0
        set repeaters 0
        foreach load [loads_of $net] {
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_slgcp* $master] && [[$load getMTerm] getName] eq "CLK"} {
            incr sinks
            set out [output_of $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
              dict set labels [[$out getNet] getName] [$inst getName]
              lappend next [$out getNet]
            }
          } elseif {[is_repeater $inst]} {
            incr repeaters
            set out [output_of $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
              dict set labels [[$out getNet] getName] $label
              lappend next [$out getNet]
            }
          } elseif {[[$load getMTerm] getName] eq "CLK"} {
            incr sinks
          }
        }
        if {$sinks && !$repeaters} { lappend leaves [list $net $label $port_name] }
      }
      set frontier $next
    }
  }
  return $leaves
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set leaves [clock_leaves $clock_ports]

proc nearest_load {net here {pin ""}} {
  set best ""
  foreach load [loads_of $net] {
    if {$pin ne "" && [[$load getMTerm] getName] ne $pin} continue
    set far [distance $here [center [$load getInst]]]
    if {$best eq "" || $far < $best} { set best $far }
  }
  return $best
}

# Nets of a buffer tree that already drive the given pin of other cells and have a free slot,
# nearest first by their nearest such pin
proc tree_slots {root here pin} {
  global leaf_size
  set ranked {}
  foreach net [tree_nets $root] {
    if {[llength [loads_of $net]] >= $leaf_size} continue
    set far [nearest_load $net $here $pin]
    if {$far ne ""} { lappend ranked [list $far $net] }
  }
  lsort -integer -index 0 $ranked
}

# SCAN CHAINS
# Each chain is followed from its scan input through buffers and delay cells to the scan data
# pins, as the stitching left it.
set chain_flops {}
for {set chain 0} {$chain <= $fabric_chain} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on scan_in\[$chain\]" }
  set frontier [list [$port getNet]]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend chain_flops [list $chain $inst]
        set out [$inst findITerm Q]
      } elseif {[regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]} {
        set out [output_of $inst]
      } else {
        continue
      }
      if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
    }
  }
}
set second_stage [string map {stage1 stage2} $sync_first_stage]

# JOINS
# Each new flop joins the nearest leaf of its clock with a free slot, the nearest core reset and
# scan-enable nets with a free slot, and the nearest chain of its clock, ahead of the chain flop
# nearest to it.
set leaf_report {}
set chain_report {}
set tree_report {}
set scan_pins {}
set clock_nets {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  set name [$flop getName]
  set here [center $flop]
  set port ""
  foreach join [dict get $joins $name] {
    lassign $join pin type kind value
    set iterm [$flop findITerm $pin]
    if {$type eq "clock"} {
      set best ""
      foreach leaf $leaves {
        lassign $leaf net label root_port
        if {[plain $label] ne [plain $value]} continue
        if {[llength [loads_of $net]] >= $leaf_size} continue
        set far [nearest_load $net $here]
        if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $net $root_port] }
      }
      if {$best eq ""} { error "no leaf below $value has a free slot for $name" }
      lassign $best far net port
      $iterm connect $net
      dict set clock_nets [$net getName] $net
      lappend leaf_report [format "%-40s %-36s %-24s %2d sinks, nearest %.1f um" [plain $name] [$net getName] $value \
        [llength [loads_of $net]] [microns $far]]
    } else {
      set ranked [tree_slots [base_net $kind] $here $pin]
      if {![llength $ranked]} { error "no net of the $kind tree has a free $pin slot for $name" }
      set net [lindex $ranked 0 1]
      $iterm connect $net
      dict set touched [$net getName] $net
      lappend tree_report [format "%-40s %-8s %-36s %2d loads" [plain $name] $pin [$net getName] [llength [loads_of $net]]]
    }
  }

  set ranked [tree_slots $scan_enable $here SCE]
  if {![llength $ranked]} { error "no scan-enable net has a free slot for $name" }
  set net [lindex $ranked 0 1]
  [$flop findITerm SCE] connect $net
  dict set touched [$net getName] $net
  lappend tree_report [format "%-40s %-8s %-36s %2d loads" [plain $name] SCE [$net getName] [llength [loads_of $net]]]

  set best ""
  foreach entry $chain_flops {
    lassign $entry chain inst
    if {($chain == $fabric_chain) != ($port eq "hclk")} continue
    if {[string match $second_stage [$inst getName]]} continue
    set far [distance $here [center $inst]]
    if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $chain $inst] }
  }
  if {$best eq ""} { error "no scan chain of $port for $name" }
  lassign $best far chain next
  set scan_data [$next findITerm SCD]
  set previous [$scan_data getNet]
  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [new_net [unused_name "${name}_scan_q"]]
    [$flop findITerm Q] connect $output
  }
  free_instance $next
  $scan_data disconnect
  [$flop findITerm SCD] connect $previous
  $scan_data connect $output
  lappend scan_pins $scan_data [$flop findITerm SCD]
  dict set touched [$previous getName] $previous
  dict set touched [$output getName] $output
  lappend chain_flops [list $chain $flop]
  lappend chain_report [format "%-40s chain %d, ahead of %s, %.1f um away" [plain $name] $chain \
    [plain [$next getName]] [microns $far]]
}
foreach line $leaf_report { puts "ECO LEAF $line" }
foreach line $tree_report { puts "ECO TREE $line" }
foreach line $chain_report { puts "ECO CHAIN $line" }

# Worst slack of the paths through the hook pins, into the new flops and along the changed
# scan links, beside the summary of the whole design
set eco_pins {}
foreach hook $eco_hooks { lappend eco_pins "[[$block findInst [lindex $hook 0]] getName]/[lindex $hook 1]" }
foreach flop $flops { lappend eco_pins "[$flop getName]/D" }
foreach iterm $scan_pins { lappend eco_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc eco_paths {stage channel} {
  global eco_pins
  set pins [get_pins $eco_pins]
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -through $pins -scenes $corner -path_delay $side -group_path_count 1] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      set line [format "%-8s %-5s %-5s ECO paths worst %8.3f" $stage $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      puts $line
      puts $channel $line
    }
  }
}

# REPAIR
# Only new cells and the nets whose pins changed may change: every other net and every base
# instance is kept while the repairs run. Clock nets are never repaired here.
dict for {name net} $new_nets { dict set touched $name $net }
foreach inst [added_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[dict exists $touched [$net getName]] && [$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set held_insts {}
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}

estimate_parasitics -placement
timing_summary placed $channel
eco_paths placed $channel
hold_base
repair_design -cap_margin $cap_margin
check_frozen repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
check_frozen "setup repair"
repair_timing -hold -hold_margin $hold_margin
check_frozen "hold repair"
release_base
place_new
estimate_parasitics -placement

# The repair may not put a buffer ahead of a kept base pin, so a hold miss that it leaves there
# gets a delay cell ahead of that pin, the cell and its net freed for the one edit.
set delay_cell sg13g2_dlygate4sd3_1
set delay_cells 0
for {set round 0} {$round < 3} {incr round} {
  set ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -through [get_pins $eco_pins] -scenes $corner -path_delay min \
        -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
      dict set ends [get_full_name [$path pin]] 1
    }
  }
  if {![dict size $ends]} break
  foreach end [dict keys $ends] {
    set split [string last / $end]
    set inst [$block findInst [string range $end 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $end [expr {$split + 1}] end]]
    set net [$iterm getNet]
    set inst_kept [$inst isDoNotTouch]
    set net_kept [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $end] \
      -buffer_name ${eco_name}_hold -net_name ${eco_name}_hold]
    $inst setDoNotTouch $inst_kept
    $net setDoNotTouch $net_kept
    dict set touched [$net getName] $net
    incr delay_cells
  }
  place_new
  estimate_parasitics -placement
}
puts "ECO HOLD $delay_cells delay cells ahead of pins that the repair left"
timing_summary repaired $channel
eco_paths repaired $channel

foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }
dict for {name value} $kept {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}

# FROZEN BASE
set moved [moved_instances]
if {[llength $moved]} { error "[llength $moved] base instances moved: [lrange $moved 0 9]" }
set resized {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} { lappend resized $name }
}
set added [added_instances]
set outside {}
foreach inst $added {
  set box [$inst getBBox]
  if {[$box xMin] < $room_x1 - $margin || [$box xMax] > $room_x2 + $margin || \
      [$box yMin] < $room_y1 - $margin || [$box yMax] > $room_y2 + $margin} { lappend outside $inst }
}

# Base pins on another net than at the start, by the edit or by the repairs
set reconnected {}
dict for {key name} $connections {
  lassign $key inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $name} { lappend reconnected $inst_name/$pin }
}

# ROUTE
# Every net whose pins changed loses its wires and is routed again; new nets have none.
set rerouted 0
set routed_new 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} [dict merge $touched $clock_nets] {
  if {[$block findNet $name] eq "NULL"} continue
  if {![dict exists $base_nets $name]} {
    incr routed_new
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental
set_thread_count $route_threads
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set_thread_count $thread_count

# Cells and nets of the repairs take the ECO's prefix too.
foreach inst [added_instances] {
  if {[dict exists $new_cells [$inst getName]] || [string match ${eco_name}_* [$inst getName]]} continue
  $inst rename [unused_name ${eco_name}_[$inst getName]]
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $base_nets $name] || [dict exists $new_nets $name] || [string match ${eco_name}_* $name]} continue
  $net rename [unused_name ${eco_name}_$name]
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
# The whole die is checked again once fill is back: the router's rules, open or stray wiring and
# antennas. Any violation stops the step before the checkpoint is written.
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
set violations 0
if {[file size $report_dir/eco_drc.rpt] > 0} {
  set input [open $report_dir/eco_drc.rpt]
  while {[gets $input line] >= 0} {
    if {[regexp -nocase {violation type} $line]} { incr violations }
  }
  close $input
  set violations [expr {max($violations, 1)}]
}
puts "ECO CHECKS $violations router violations, $wiring_faults wiring faults ($base_wiring_faults in the base),\
  $antennas antenna violations"
if {$violations || $wiring_faults > $base_wiring_faults || $antennas} {
  error "$violations router violations, $wiring_faults wiring faults (the base has $base_wiring_faults) and\
    $antennas antenna violations are left"
}

# CHECKPOINT
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
timing_summary final $channel
foreach pin $reconnected {
  if {[lsearch -exact $eco_pins $pin] < 0} { lappend eco_pins $pin }
}
eco_paths final $channel
close $channel
report_checks -through [get_pins $eco_pins] -path_delay max -group_path_count 5 -digits 3 >> $report_dir/eco_timing.rpt
report_checks -through [get_pins $eco_pins] -path_delay min -group_path_count 5 -digits 3 >> $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco_timing.rpt

# ECO REPORT
set counts {}
foreach inst $added { dict incr counts [[$inst getMaster] getName] }
set report [open $report_dir/eco.rpt w]
puts $report "ECO $eco_name in the $room_label room"
puts $report "base instances        $base_count (fill aside)"
puts $report "cells added           [llength $added] ([llength $flops] flops, $fanout_buffers fanout buffers,\
  $delay_cells delay cells ahead of base pins)"
puts $report "base cells moved      [llength $moved]"
puts $report "base cells resized    [llength $resized] $resized"
puts $report "base cells removed    [llength $removed] $removed"
puts $report "added outside room    [llength $outside] [lmap inst $outside { $inst getName }]"
puts $report "hook pins changed     $hooks_changed"
puts $report "base pins reconnected [llength $reconnected] [lmap pin [lrange $reconnected 0 11] { plain $pin }]"
puts $report "  of them by fanout   [llength $moved_loads] $moved_loads"
puts $report "base nets rerouted    $rerouted"
puts $report "new nets routed       $routed_new"
puts $report "fill removed          $fill_removed"
puts $report "router violations     $violations"
puts $report "wiring faults         $wiring_faults ($base_wiring_faults in the base)"
puts $report "antenna violations    $antennas"
puts $report [format "share                 %.2f%% of the base instances added or moved" \
  [expr {100.0 * ([llength $added] + [llength $moved]) / $base_count}]]
puts $report ""
puts $report "cells added by master"
dict for {master count} $counts { puts $report [format "  %-24s %4d" $master $count] }
puts $report ""
puts $report "leaves joined"
foreach line $leaf_report { puts $report "  $line" }
puts $report "reset and scan-enable nets joined"
foreach line $tree_report { puts $report "  $line" }
puts $report "chains joined"
foreach line $chain_report { puts $report "  $line" }
puts $report ""
set input [open $report_dir/eco_timing.rpt]
while {[gets $input line] >= 0} {
  if {[regexp {^(base|placed|repaired|final) } $line]} { puts $report $line }
}
close $input
close $report
set input [open $report_dir/eco.rpt]
puts [read $input]
close $input
