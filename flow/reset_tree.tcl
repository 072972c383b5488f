source flow/settings.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/place.odb
read_sdc $flow_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/net_procs.tcl

# REPORT
# Arrival of the core reset at its sinks and the slack of their recovery and removal checks,
# with ideal clocks and parasitics from placement
file mkdir $build_dir/reports
set report [open $build_dir/reports/reset_tree.rpt w]

proc tree_figures {label root_net} {
  global report
  set levels 0
  set repeaters 0
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [loads_of $net] {
        set inst [$load getInst]
        if {![is_repeater $inst]} continue
        incr repeaters
        lappend next [[output_of $inst] getNet]
      }
    }
    if {[llength $next]} { incr levels }
    set frontier $next
  }
  estimate_parasitics -placement
  set late {}
  set early {}
  foreach net [tree_nets $root_net] {
    foreach load [loads_of $net] {
      if {[is_repeater [$load getInst]]} continue
      set pin [get_pins [$load getName /]]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts $report [format "%-7s repeaters %4d  levels %2d  sinks %5d  arrival slow %6.3f to %6.3f ns, fast %6.3f to %6.3f ns" \
    $label $repeaters $levels [llength $late] [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
  foreach delay {max min} check {recovery removal} corner {slow fast} {
    set path [lindex [find_timing_paths -path_group asynchronous -path_delay $delay -corner $corner] 0]
    if {$path eq ""} { error "no $check path in the asynchronous group" }
    puts $report [format "%-7s %-8s worst %6.3f ns at %s (%s)" $label $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] $corner]
  }
}

# CORE RESET NET
# The synchronized core reset leaves u_rst_sync.u_bypass. Placement's electrical repair left it a
# tree of uneven depth, whose far sinks sat behind a chain of slew buffers.
set source_inst [$block findInst u_rst_sync.u_bypass]
if {$source_inst eq "NULL"} { error "no u_rst_sync.u_bypass" }
set root_net [[output_of $source_inst] getNet]
tree_figures before $root_net

set sinks {}
set repeaters {}
foreach net [tree_nets $root_net] {
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[is_repeater $inst]} {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { error "inverter [$inst getName] in the reset net" }
      lappend repeaters $inst
    } else {
      lappend sinks $load
    }
  }
}
foreach sink $sinks { $sink disconnect }
foreach inst $repeaters {
  set net [[output_of $inst] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $root_net} { odb::dbNet_destroy $net }
}

# BALANCED TREE
# Sinks are split in halves along the longer side of their box until each group fits one driver,
# and each group's driver stands at the centre of what it drives. Every sink is then the same
# number of buffers from the synchronizer, as on a clock net.
proc split_groups {items size} {
  set count [llength $items]
  if {$count <= $size} { return [list $items] }
  set groups [expr {($count + $size - 1) / $size}]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [split_groups [lrange $items 0 $first-1] $size] [split_groups [lrange $items $first end] $size]
}

proc net_region_of_point {point} {
  global eco_regions
  dict for {label box} $eco_regions {
    if {[inside $point $box]} { return $label }
  }
  return ""
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Leaves in the ECO regions keep a spare slot for the flops that an ECO adds.
set eco_regions [eco_boxes]
set items [lmap sink $sinks { concat [center [$sink getInst]] [list $sink] }]
set level 1
set added 0
set tree {}
while 1 {
  if {$level == 1} {
    set inner {}
    set outer {}
    foreach item $items {
      if {[net_region_of_point [lrange $item 0 1]] eq ""} { lappend outer $item } else { lappend inner $item }
    }
    set groups [split_groups $outer $reset_tree_fanout]
    if {[llength $inner]} { set groups [concat $groups [split_groups $inner [expr {$eco_leaf_size - 1}]]] }
  } else {
    set groups [split_groups $items $reset_tree_fanout]
  }
  set top [expr {[llength $groups] == 1}]
  set cell [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells]) - 1}]]
  set master [[ord::get_db] findMaster $cell]
  set next {}
  foreach group $groups {
    set name [unused_name reset_tree_${level}_[llength $next]]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [output_of $inst] connect $net
    foreach item $group { [lindex $item 2] connect $net }
    # The top buffer stands at the synchronizer, as a clock tree's root does at its source.
    lassign [expr {$top ? [center $source_inst] : [centroid $group]}] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend next [list $x $y [$inst findITerm A]]
    lappend tree $inst $net
    incr added
  }
  puts [format "RESET TREE level %d: %d x %s" $level [llength $groups] $cell]
  if {$top} break
  set items $next
  incr level
}
[lindex $next 0 2] connect $root_net
global_connect
detailed_placement
check_placement -verbose

# Later repairs would resize the tree's buffers and chain slew buffers behind them, so its
# buffers and nets are kept as built.
foreach object $tree { $object setDoNotTouch 1 }
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/reset_tree_limits.rpt
set input [open $build_dir/reports/reset_tree_limits.rpt]
set misses [llength [lsearch -all [split [read $input] \n] *reset_tree_*]]
close $input
if {$misses} { error "$misses electrical limits missed in the reset tree, see reports/reset_tree_limits.rpt" }

tree_figures after $root_net
puts $report "buffers added $added in $level levels of at most $reset_tree_fanout loads"
close $report
puts [read [open $build_dir/reports/reset_tree.rpt]]

# CHECKPOINT
write_db $build_dir/reset_tree.odb
write_def $build_dir/reset_tree.def
write_verilog $build_dir/reset_tree.v
