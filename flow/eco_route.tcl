source flow/settings.tcl
set_thread_count $route_threads

# Routing of a metal-only revision in a session of its own, read from the DEF, since the router
# moves wires of untouched nets too. Every net with a shape above the layers that the revision
# may change becomes special, with its shapes as special wires that the router keeps; the other
# nets keep their wires and may be moved by the router, on those layers only.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/eco_edit.def

set block [ord::get_db_block]
set touched {}
set input [open $build_dir/eco_touched.txt]
foreach name [split [string trim [read $input]] \n] { dict set touched $name 1 }
close $input

# HELD WIRES
set held 0
set held_nets {}
set held_shapes 0
set shape [odb::dbShape]
lassign [split $eco_route_layers -] bottom_layer top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
proc above_top {shape} {
  global top_level
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return [expr {[[$via getTopLayer] getRoutingLevel] > $top_level}]
  }
  expr {[[$shape getTechLayer] getRoutingLevel] > $top_level}
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set high 0
  while {[$shapes next $shape]} {
    if {[above_top $shape]} { set high 1; break }
  }
  if {!$high} continue
  $net setSpecial
  dict set held_nets [$net getName] 1
  incr held
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "ECO ROUTE $held nets held with $held_shapes shapes, [dict size $touched] touched nets to route"

# ROUTE
set_routing_layers -signal $eco_route_layers
global_route -verbose
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# A net that the router closed into a loop loses its wires and is routed again.
for {set round 0} {$round < 3} {incr round} {
  with_output_to_variable faults { check_wiring -verbose }
  set nets [lmap {match name} [regexp -all -inline -line {^Loop (\S+)} $faults] { set name }]
  if {![llength $nets]} break
  foreach name [lsort -unique $nets] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL" || [$net isSpecial]} { error "looped net $name cannot be routed again" }
    odb::dbWire_destroy [$net getWire]
    puts "ECO ROUTE loop on $name, routed again"
  }
  detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}

# Held nets lose their special wires again, and only the routed nets keep wiring in the DEF.
foreach net [$block getNets] {
  if {![dict exists $held_nets [$net getName]]} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $build_dir/eco_route.def
