# Run as: openroad -exit scripts/check_outline.tcl, with OUTLINE_NETLIST (the netlist with its scan
# flops) and OUTLINE_DEF (a DEF of that netlist before placement, for the die and the rows) in the
# environment.
source [file join [file dirname [info script]] check_common.tcl]
require_inputs OUTLINE {OUTLINE_NETLIST OUTLINE_DEF}
source flow/settings.tcl

# TARGETS
set target_utilization 46.0
set utilization_tolerance 1.0
set target_aspect 1.4
set aspect_tolerance 0.05

guarded OUTLINE {
  read_views
  read_verilog $::env(OUTLINE_NETLIST)
  link_design $design_top
  read_def -floorplan_initialize $::env(OUTLINE_DEF)
  set block [ord::get_db_block]

  # SIZES
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  if {$core_width <= 0 || $core_height <= 0} { error "no rows, so no core area" }
  puts [format "die %.2f x %.2f um, core %.2f x %.2f um at %.2f %.2f" $die_width $die_height \
    $core_width $core_height [microns [$core xMin]] [microns [$core yMin]]]

  # AREAS
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {!$cells || !$macros} { error "found $cells standard cells and $macros macros" }
  set scan_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_sdf*]]
  puts [format "%d standard cells (%d scan flops) %.0f um2, %d macros %.0f um2" \
    $cells $scan_flops $cell_area $macros $macro_area]
}

# VERDICTS
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] [format \
  "utilization: %.2f%% of a %.0f um2 core (target %.0f%% +- %.0f)" $utilization \
  [expr {$core_width * $core_height}] $target_utilization $utilization_tolerance]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format \
  "aspect: core width to height %.3f (target %.2f +- %.2f)" $aspect $target_aspect $aspect_tolerance]
verdict [expr {$scan_flops > 0}] "scan: $scan_flops scan flops counted"
finish OUTLINE
