source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/[expr {$reset_tree ? "reset_tree" : "place"}].odb
read_sdc $flow_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/net_procs.tcl

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk hclk}} { error "[$inst getName] is clocked from '$source', neither clk nor hclk" }
  lassign [$inst getLocation] x y
  dict lappend flops $source [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "SCAN [llength [dict get $flops clk]] clk flops, [llength [dict get $flops hclk]] hclk flops"

# Each synchronizer's second stage rides with its first, so a first stage is always followed by its
# own second stage in the chain and never ends one.
proc chain_units {flops} {
  global sync_first_stage
  set by_name {}
  foreach flop $flops { dict set by_name [lindex $flop 0] $flop }
  set units {}
  set taken {}
  foreach flop $flops {
    set name [lindex $flop 0]
    if {[dict exists $taken $name]} continue
    set names [list $name]
    if {[string match $sync_first_stage $name]} {
      regexp {^(.*)\.stage1} $name -> prefix
      foreach other [dict keys $by_name "$prefix.stage2*"] {
        lappend names $other
        dict set taken $other 1
      }
    }
    dict set taken $name 1
    lappend units [list $names {*}[lrange $flop 1 2]]
  }
  return $units
}

# Serpentine through strips of equal width, from one side of the core to the other
proc serpentine {units from_east} {
  global scan_column_width
  if {![llength $units]} { return {} }
  set xs [lmap unit $units { lindex $unit 1 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set keyed {}
  foreach unit $units {
    lassign $unit names x y
    set column [expr {int(($from_east ? $x_max - $x : $x - $x_min) / $scan_column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# A band goes west along its upper half and comes back east along its lower half, so that both
# ends of the chain lie near the scan ports on the east edge.
proc band_order {units} {
  set units [lsort -real -decreasing -index 2 $units]
  set half [expr {[llength $units] / 2}]
  concat [serpentine [lrange $units 0 [expr {$half - 1}]] 1] [serpentine [lrange $units $half end] 0]
}

# Bands of equal flop count from north to south
proc split_bands {units count} {
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 0]] }
  set bands [lrepeat $count {}]
  set done 0
  foreach unit [lsort -real -decreasing -index 2 $units] {
    set band [expr {min($count - 1, int(($done + 0.5) * $count / $total))}]
    lset bands $band [concat [lindex $bands $band] [list $unit]]
    incr done [llength [lindex $unit 0]]
  }
  return $bands
}

set chains {}
foreach band [split_bands [chain_units [dict get $flops clk]] $core_chains] {
  lappend chains [concat {*}[lmap unit [band_order $band] { lindex $unit 0 }]]
}
lappend chains [concat {*}[lmap unit [band_order [chain_units [dict get $flops hclk]]] { lindex $unit 0 }]]
if {[llength $chains] != $fabric_chain + 1} { error "expected [expr {$fabric_chain + 1}] chains" }

# STITCHING
set chain_index 0
foreach chain $chains {
  if {[string match $sync_first_stage [lindex $chain end]]} { error "chain $chain_index ends on [lindex $chain end]" }
  set previous [port_net "scan_in\[$chain_index\]"]
  foreach name $chain {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_q"]
      $output connect $previous
    }
  }

  # The scan output port is tied low in the netlist, through its port buffer if it has one.
  set port [$block findBTerm "scan_out\[$chain_index\]"]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $port_net
    $port disconnect
    $port connect $previous
  }
  if {$tie_net ne "NULL"} {
    set loads [expr {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] - 1}]
    set tie [driver_of $tie_net]
    if {$loads == 0 && $tie ne "NULL" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  incr chain_index
}

# CLOCK GATE TEST ENABLES
# The gates that synthesis inferred for register enables open on scan_en rather than test_mode,
# so that in test mode outside shift their registers still hold on their enables, as in the RTL.
# The root gates keep test_mode. Buffers of the test_mode tree left without loads go.
set scan_enable_root [port_net scan_en]
foreach load [loads_of $scan_enable_root] {
  if {[is_repeater [$load getInst]]} { set scan_enable_root [[output_of [$load getInst]] getNet] }
}
set emptied {}
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  if {[lsearch -glob [lmap gate $root_gates { string match "$gate.*" [$inst getName] }] 1] >= 0} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net ne "NULL"} { lappend emptied [$net getName] }
  $pin disconnect
  $pin connect $scan_enable_root
  incr moved_gates
}
while {[llength $emptied]} {
  set net [$block findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
  set input [[[$driver getInst] findITerm A] getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { lappend emptied [$input getName] }
}
puts "SCAN $moved_gates inferred clock gates open on scan_en"

# PORT BUFFERS
# Each scan input gets its own buffer at the port, as the other inputs have.
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  insert_buffer -buffer_cell $scan_port_buffer -net "scan_in\[$chain_index\]" \
    -buffer_name scan_in_buffer_$chain_index -net_name scan_in_buffered_$chain_index
}

# CHAIN REPORT
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-7s %-12s %-48s %s" chain length clock first last]
set chain_index 0
foreach chain $chains {
  puts $report [format "%-6d %-7d %-12s %-48s %s" $chain_index [llength $chain] \
    [expr {$chain_index == $fabric_chain ? "hclk" : "clk"}] [lindex $chain 0] [lindex $chain end]]
  incr chain_index
}
puts $report ""
set chain_index 0
foreach chain $chains {
  puts $report "chain $chain_index, from scan_in\[$chain_index\] to scan_out\[$chain_index\]"
  foreach name $chain { puts $report "  $name" }
  incr chain_index
}
close $report

# ELECTRICAL REPAIR
# The scan outputs and the new scan data loads change the nets at both ends of each chain. The
# scan-enable, test and reset trees then keep spare fanout in the ECO regions, as the clock
# leaves do.
estimate_parasitics -placement
repair_design
set eco_regions [eco_boxes]
puts "ECO FANOUT [spare_tree_fanout [spare_tree_roots]] buffers added to the scan-enable, test and reset trees"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CHECKPOINT
write_db $build_dir/stitch.odb
write_def $build_dir/stitch.def
write_verilog $build_dir/stitch.v
