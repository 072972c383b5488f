source flow/settings.tcl
source flow/timing_summary.tcl
set_thread_count $thread_count

set base_dir $::env(ECO_BASE)
source $::env(ECO_CONE)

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

foreach lib $slow_libs { read_liberty $lib }
read_db $base_dir/final.odb
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/net_procs.tcl

# A base net by its netlist name, whose brackets the database escapes
proc base_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [db_name $name]] }
  if {$net eq "NULL"} { error "no base net $name" }
  return $net
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# BASE STATE
# Every instance with its master, place and orientation, to prove at the end that none changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_nets {}
foreach net [$block getNets] { dict set base_nets [$net getName] 1 }

# SPARES
# Free spares by master; a spare counts as free while every input sits on a tie net.
proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}
set free {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} continue
  incr spare_count
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
    if {![tie_net [$iterm getNet]]} { set used 1 }
  }
  if {!$used} { dict lappend free $master $inst }
}

# Flops take the scan twin, as in the base.
proc spare_master {master kind} {
  global scan_twins
  if {$kind eq "flop"} {
    if {![dict exists $scan_twins $master]} { error "$master has no scan twin" }
    return [dict get $scan_twins $master]
  }
  return $master
}

# TARGET PLACES
# Each new cell's place is the mean of the nets that it joins, each net at the mean of its
# pins, base pins fixed, as for a placement ECO but without a room.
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
set start [center [$block findInst [lindex $eco_hooks 0 0]]]
foreach cell $eco_cells { dict set places [lindex $cell 0] $start }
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
    dict set places $name [list $x $y]
  }
}

# ASSIGNMENT
# Cells with the most base pins choose first, each the nearest free spare of its kind.
set order [lsort -integer -decreasing -index 1 [lmap cell $eco_cells {
  set anchors 0
  foreach {pin connection} [lindex $cell 3] { if {[lindex $connection 0] eq "base"} { incr anchors } }
  list $cell $anchors
}]]
set chosen {}
set allowed {}
set own_kind {}
set cell_kind {}
set assignment_report {}
foreach entry $order {
  lassign [lindex $entry 0] name master kind pins
  if {$kind eq "tie"} { error "$name: a new tie cell has no spare; the patch must not need a constant" }
  set kind_master [spare_master $master $kind]
  set candidates [list $kind_master 0.0]
  if {[dict exists $eco_wider_spares $kind_master]} {
    foreach wider [dict get $eco_wider_spares $kind_master] {
      lappend candidates $wider [expr {$eco_wider_penalty * $dbu}]
    }
  }
  set here [dict get $places $name]
  set best ""
  foreach {candidate penalty} $candidates {
    if {![dict exists $free $candidate]} continue
    foreach inst [dict get $free $candidate] {
      set far [distance $here [center $inst]]
      if {$best eq "" || $far + $penalty < [lindex $best 0] + [lindex $best 3]} {
        set best [list $far $inst $candidate $penalty]
      }
    }
  }
  if {$best eq ""} { error "no free spare $kind_master for $name" }
  lassign $best far inst spare_kind
  dict set free $spare_kind [lsearch -all -inline -not -exact [dict get $free $spare_kind] $inst]
  dict set chosen $name $inst
  dict set allowed $name [dict keys $candidates]
  dict set own_kind $name $kind_master
  dict set cell_kind $name $kind
}

# REFINEMENT
# Nearest-first leaves a cell whose target lies between its neighbours and a far anchor on a
# spare out there, with long wires both ways. Moves to a free spare and swaps between two new
# cells, among the kinds each may take, are kept while they shorten the half perimeter of the
# nets that the new cells join (base pins fixed), the wider-kind penalty counted as length.
set spot {}
set cell_nets {}
dict for {name inst} $chosen { dict set spot $name [center $inst] }
dict for {key names} $members {
  foreach name [lsort -unique $names] { dict lappend cell_nets $name $key }
}
proc net_length {key} {
  global members fixed_points spot
  set xs {}
  set ys {}
  foreach name [dict get $members $key] {
    lassign [dict get $spot $name] x y
    lappend xs $x
    lappend ys $y
  }
  if {[dict exists $fixed_points $key]} {
    foreach point [dict get $fixed_points $key] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc cells_length {names} {
  global cell_nets
  set keys {}
  foreach name $names {
    if {[dict exists $cell_nets $name]} { lappend keys {*}[dict get $cell_nets $name] }
  }
  set total 0
  foreach key [lsort -unique $keys] { incr total [net_length $key] }
  return $total
}
proc kind_penalty {name kind} {
  global own_kind eco_wider_penalty dbu
  expr {$kind eq [dict get $own_kind $name] ? 0 : int($eco_wider_penalty * $dbu)}
}
set refine_reach [expr {400 * $dbu}]    ;# a move goes no further than this
set refine_moves 0
set refine_swaps 0
set refine_before [cells_length [dict keys $chosen]]
for {set pass 0} {$pass < 8} {incr pass} {
  set improved 0
  foreach name [dict keys $chosen] {
    if {[dict get $cell_kind $name] eq "flop"} continue
    set inst [dict get $chosen $name]
    set kind [[$inst getMaster] getName]
    set home [dict get $spot $name]
    set now [expr {[cells_length [list $name]] + [kind_penalty $name $kind]}]
    set best [list 0 {}]
    foreach candidate [dict get $allowed $name] {
      if {![dict exists $free $candidate]} continue
      foreach other [dict get $free $candidate] {
        set there [center $other]
        if {[distance $home $there] > $refine_reach} continue
        dict set spot $name $there
        set delta [expr {[cells_length [list $name]] + [kind_penalty $name $candidate] - $now}]
        if {$delta < [lindex $best 0]} { set best [list $delta [list move $other $candidate]] }
      }
    }
    dict set spot $name $home
    foreach peer [dict keys $chosen] {
      if {$peer eq $name} continue
      set peer_inst [dict get $chosen $peer]
      set peer_kind [[$peer_inst getMaster] getName]
      if {$peer_kind ni [dict get $allowed $name] || $kind ni [dict get $allowed $peer]} continue
      set peer_home [dict get $spot $peer]
      set pair_now [expr {[cells_length [list $name $peer]] + [kind_penalty $name $kind] + [kind_penalty $peer $peer_kind]}]
      dict set spot $name $peer_home
      dict set spot $peer $home
      set delta [expr {[cells_length [list $name $peer]] + [kind_penalty $name $peer_kind] + [kind_penalty $peer $kind] - $pair_now}]
      dict set spot $name $home
      dict set spot $peer $peer_home
      if {$delta < [lindex $best 0]} { set best [list $delta [list swap $peer]] }
    }
    lassign $best delta action
    if {$delta >= 0} continue
    set improved 1
    if {[lindex $action 0] eq "move"} {
      lassign $action - other candidate
      dict set free $candidate [lsearch -all -inline -not -exact [dict get $free $candidate] $other]
      dict lappend free $kind $inst
      dict set chosen $name $other
      dict set spot $name [center $other]
      incr refine_moves
    } else {
      set peer [lindex $action 1]
      set peer_inst [dict get $chosen $peer]
      dict set chosen $name $peer_inst
      dict set chosen $peer $inst
      dict set spot $name [center $peer_inst]
      dict set spot $peer $home
      incr refine_swaps
    }
  }
  if {!$improved} break
}
set refine_after [cells_length [dict keys $chosen]]
puts [format "refinement: %d passes, %d moves, %d swaps, new cells' nets %.0f um to %.0f um" \
  [expr {$pass + 1}] $refine_moves $refine_swaps [microns $refine_before] [microns $refine_after]]
dict for {name inst} $chosen {
  lappend assignment_report [format "%-28s %-18s %-28s %7.1f um from its target" [plain $name] \
    [[$inst getMaster] getName] [$inst getName] [microns [distance [dict get $places $name] [center $inst]]]]
}

# CONNECTIONS
set touched {}
set new_nets {}
proc new_net {name} {
  global block new_nets
  if {[dict exists $new_nets $name]} { return [dict get $new_nets $name] }
  if {[$block findNet $name] ne "NULL"} { error "net $name exists in the base" }
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  return $net
}
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} { $old setDoNotTouch 0 }
  $net setDoNotTouch 0
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A spare flop's output keeps its net, which already carries the scan chain.
foreach cell $eco_cells {
  lassign $cell name master kind pins
  if {$kind ne "flop"} continue
  set inst [dict get $chosen $name]
  foreach {pin connection} $pins {
    if {$pin eq "Q" && [lindex $connection 0] eq "new"} {
      dict set new_nets [lindex $connection 1] [[$inst findITerm Q] getNet]
    }
  }
}

set reset_report {}
set anchored {}
foreach cell $eco_cells {
  lassign $cell name master kind pins
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  foreach {pin connection} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    lassign $connection type value detail
    switch $type {
      new {
        set net [new_net $value]
        if {[$iterm getNet] ne $net} { reconnect $iterm $net }
      }
      base { dict lappend anchored $value $iterm }
      pin {
        set owner [$block findInst $value]
        $owner setDoNotTouch 0
        set net [new_net [unused_name "[$inst getName]_$detail"]]
        [$owner findITerm $detail] connect $net
        reconnect $iterm $net
      }
      clock {
        lassign $connection type source name
        if {$source eq "port"} {
          set root [[$block findBTerm $name] getNet]
        } else {
          set root [[output_of [$block findInst $name]] getNet]
        }
        if {[lsearch -exact [lmap net [tree_nets $root] { $net getName }] [[$iterm getNet] getName]] < 0} {
          error "spare [$inst getName] for $name/$pin is not clocked from $name"
        }
      }
      tree {
        set root [base_net $value]
        set nets [tree_nets $root]
        if {[lsearch -exact $nets [$iterm getNet]] < 0} {
          set best ""
          foreach net $nets {
            if {[llength [loads_of $net]] >= $leaf_size} continue
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set far [distance [center $inst] [center [$driver getInst]]]
            if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $net] }
          }
          if {$best eq ""} { error "no net of the $value tree has room for [$inst getName]/$pin" }
          reconnect $iterm [lindex $best 1]
          lappend reset_report "[$inst getName]/$pin moved to [[lindex $best 1] getName]"
        }
      }
      default { error "unknown connection $connection on $name/$pin" }
    }
  }
}

# CONNECTIONS TO THE BASE
# A base net takes its new loads while it keeps within the fanout limit. Beyond that, a free
# spare buffer near the new loads joins the net and drives them, and where the net is full
# already, it takes the base load nearest to them as well.
proc free_buffer {here} {
  global free
  set best ""
  foreach master [lsort [dict keys $free]] {
    if {![string match sg13g2_buf_* $master]} continue
    foreach inst [dict get $free $master] {
      set far [distance $here [center $inst]]
      if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $inst $master] }
    }
  }
  if {$best eq ""} { error "no free spare buffer is left" }
  lassign $best far inst master
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  return $inst
}
set buffered {}
dict for {name iterms} $anchored {
  set net [base_net $name]
  set loads [llength [loads_of $net]]
  if {$loads + [llength $iterms] <= $leaf_size} {
    foreach iterm $iterms { reconnect $iterm $net }
    continue
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set here [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
  set buffer [free_buffer $here]
  $buffer setDoNotTouch 0
  set output [new_net [unused_name [$buffer getName]_eco]]
  set taken {}
  if {$loads >= $leaf_size} {
    set nearest ""
    foreach load [loads_of $net] {
      if {[[$load getInst] isDoNotTouch]} continue
      set far [distance $here [center [$load getInst]]]
      if {$nearest eq "" || $far < [lindex $nearest 0]} { set nearest [list $far $load] }
    }
    if {$nearest eq ""} { error "every load of $name is kept" }
    set taken [lindex $nearest 1]
  }
  reconnect [$buffer findITerm A] $net
  reconnect [output_of $buffer] $output
  foreach iterm [concat $iterms $taken] { reconnect $iterm $output }
  dict set chosen "buffer:$name" $buffer
  lappend buffered "$name: [$buffer getName] drives [llength $iterms] new loads[expr {[llength $taken] ? { and one base load} : {}}]"
  if {[llength $iterms] > $leaf_size} { error "$name has [llength $iterms] new loads, over the fanout limit of one buffer" }
}

# HOOK PINS
set old_nets {}
foreach hook $eco_hooks {
  lassign $hook inst_name pin connection
  lassign $connection type value
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  lappend old_nets [$iterm getNet]
  switch $type {
    new { reconnect $iterm [new_net $value] }
    base { reconnect $iterm [base_net $value] }
    default { error "hook $inst_name/$pin cannot take $connection" }
  }
  $inst setDoNotTouch $kept
  puts "ECO HOOK $inst_name/$pin now on [[$iterm getNet] getName]"
}

# NETS LEFT WITH THEIR DRIVER ALONE
# Such a net goes and leaves that output open: the hook's old net and tie nets that lost every
# spare input.
set removed_nets {}
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL" || [dict exists $new_nets $name]} continue
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
  lappend removed_nets $name
  dict unset touched $name
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
  odb::dbNet_destroy $net
}

# WIRES
# Every touched base net loses its wires and is routed again; new nets have none.
set rerouted {}
dict for {name net} $touched {
  if {![dict exists $base_nets $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}

# FROZEN BASE
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { lappend changed "$name added"; continue }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
  error "the edit changed instances: [lrange $changed 0 9]"
}

# CHECKPOINT
set channel [open $build_dir/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel
write_db $build_dir/eco_edit.odb
write_def $build_dir/eco_edit.def

# REPORT
set counts {}
dict for {name inst} $chosen { dict incr counts [[$inst getMaster] getName] }
set report [open $report_dir/eco_spares.rpt w]
puts $report "ECO $eco_name on spare cells"
puts $report [format "spares used           %d of %d (%.2f%% of %d instances)" [dict size $chosen] $spare_count \
  [expr {100.0 * [dict size $chosen] / [dict size $before]}] [dict size $before]]
puts $report "base instances        unchanged ([dict size $before])"
puts $report "nets touched          [dict size $touched] ([llength $rerouted] base nets rerouted, [dict size $new_nets] new)"
puts $report "nets removed          [llength $removed_nets] $removed_nets"
puts $report "reset pins moved      [llength $reset_report] $reset_report"
puts $report "spare fanout buffers  [llength $buffered]"
foreach line $buffered { puts $report "  $line" }
puts $report ""
puts $report "spares used by master"
dict for {master count} $counts { puts $report [format "  %-24s %4d" $master $count] }
puts $report ""
puts $report "assignment"
foreach line $assignment_report { puts $report "  $line" }
close $report
set input [open $report_dir/eco_spares.rpt]
puts [read $input]
close $input
