source flow/settings.tcl
source flow/timing_summary.tcl

# The router's result depends on how its work is cut up, so the thread count is fixed.
set_thread_count $route_threads

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
if {[file exists tools/hooks/estimates.tcl]} { source tools/hooks/estimates.tcl }
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

set report_dir $build_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
lassign [split $routing_layers -] bottom_layer top_layer
proc route_in_detail {} {
  global report_dir bottom_layer top_layer
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
route_in_detail

# HOLD (AND SETUP) ON EXTRACTED WIRES
# Hold into the SRAMs' write ports lost up to 70 ps from the global route's estimate to the
# extracted wires, so hold is repaired once more and the nets of new or moved cells are routed
# again. Hold repair may not shrink cells here, since a buffer shrunk to make room for hold
# cells broke its capacitance limit on a 1.4 mm wire.
# With routed_corner_parasitics, each corner reads the extraction at sign-off's capacitance for
# that corner (flow/spef_scale.tcl), as the hand-off views do.
source flow/spef_scale.tcl
proc extract_for_timing {} {
  global rcx_rules build_dir routed_corner_parasitics corner_cap_scale
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/route.spef
  if {$routed_corner_parasitics} {
    foreach corner {slow fast} {
      scale_spef $build_dir/route.spef $build_dir/route_$corner.spef [dict get $corner_cap_scale $corner]
      read_spef -corner $corner $build_dir/route_$corner.spef
    }
  } else {
    read_spef $build_dir/route.spef
  }
}
extract_for_timing
set channel [open $report_dir/route_timing.rpt w]
timing_summary routed $channel

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
global_route -start_incremental
# A design with a routed setup margin repairs setup here as well, on the extracted wires.
if {$routed_setup_margin ne ""} {
  repair_timing -setup -setup_margin $routed_setup_margin
}
repair_timing -hold -hold_margin $routed_hold_margin -skip_size_down
repair_design -cap_margin $routed_cap_margin
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "HOLD ROUND [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched]} { route_in_detail }
check_antennas -report_file $report_dir/antenna.rpt

# DECOUPLING CELLS
# Where the settings name decap cells, they take every gap that holds one once the placement is
# final, and every signal net is then routed again along its global route, so that the router
# keeps its wires clear of the cells' Metal1. Plain fill takes only the gaps too narrow for one.
if {[llength $decap_cells]} {
  set dbu [$block getDbUnitsPerMicron]
  # Plain fill cells narrower than the narrowest decap cell fill the gaps that no decap cell fits.
  set db [ord::get_db]
  set narrowest [tcl::mathfunc::min {*}[lmap cell $decap_cells { [$db findMaster $cell] getWidth }]]
  set narrow_fill {}
  foreach cell $filler_cells {
    if {[[$db findMaster $cell] getWidth] < $narrowest} { lappend narrow_fill $cell }
  }
  filler_placement [concat $decap_cells $narrow_fill]
  global_connect
  set decaps 0
  set decap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $decap_cells [$master getName]] < 0} continue
    incr decaps
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "DECAP %d cells, %.0f um2, before the final detailed route" $decaps $decap_area]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  route_in_detail
  check_antennas -report_file $report_dir/antenna.rpt
}

# ANTENNAS ON THE DETAILED WIRES
# The router's own check passed a bank's address net, routed again in the hold round, that
# sign-off's check read at 201.33 against the limit of 200 (r64). Nets within the margin are
# bridged on their detailed wires, and the router then cures what the bridges leave.
if {$routed_antenna_margin ne ""} {
  repair_antennas $antenna_cell -ratio_margin $routed_antenna_margin
  route_in_detail
  check_antennas -report_file $report_dir/antenna.rpt
}

# CHECKPOINT
# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/route.odb
write_def $build_dir/route.def

# TIMING ON EXTRACTED WIRES
extract_for_timing
timing_summary route $channel
close $channel
report_checks -path_delay max -group_path_count 3 -digits 3 >> $report_dir/route_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_dir/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/route_timing.rpt
