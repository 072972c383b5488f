# Run as: openroad -exit scripts/report_spares.tcl, with SPARES_DEF (the final design),
# SPARES_REPORT, and IDLE_SAIF and POWER_SPEF for the idle window's power.
source [file join [file dirname [info script]] check_common.tcl]
require_inputs SPARES {SPARES_DEF IDLE_SAIF POWER_SPEF}
source flow/settings.tcl
set_thread_count $thread_count
set scope tb_alwar_ssq/dut

# Starting utilization of the grade before spares (cells with scan flops over the core less the
# banks), from the plan's speed grade section
set start_utilization 46.04
set start_cell_area 607702.0

guarded SPARES {
  foreach lib $typ_libs { read_liberty $lib }
  read_views
  read_def $::env(SPARES_DEF)
  set ::clock_tree_built 1
  read_sdc constraints/alwar_ssq_func.sdc
  source $rc_script
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source flow/net_procs.tcl

  # SPARES BY KIND AND REGION
  set counts {}
  set areas {}
  set spares {}
  set total_area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_(?:tie_)?([a-z_]+?)\d*(?:_\d+)?$} $name -> region]} { error "unparsed spare name $name" }
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    dict incr counts "$region $master"
    dict set areas "$region $master" [expr {[dict exists $areas "$region $master"] ? [dict get $areas "$region $master"] + $area : $area}]
    set total_area [expr {$total_area + $area}]
    lappend spares $inst
  }
  if {![llength $spares]} { error "no spare cells in $::env(SPARES_DEF)" }
  set report [open $::env(SPARES_REPORT) w]
  puts $report [format "%-12s %-20s %6s %10s" region kind count "area um2"]
  foreach key [lsort [dict keys $counts]] {
    lassign $key region master
    puts $report [format "%-12s %-20s %6d %10.1f" $region $master [dict get $counts $key] [dict get $areas $key]]
  }
  set added [expr {$start_utilization * $total_area / $start_cell_area}]
  puts $report [format "spares %d cells, %.0f um2, ties included; starting utilization %.2f%% + %.2f%% = %.2f%%" \
    [llength $spares] $total_area $start_utilization $added [expr {$start_utilization + $added}]]

  # CLOCK PINS PER LEAF
  set leaves {}
  foreach inst $spares {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set net [$clock getNet]
    if {$net eq "NULL"} { error "spare flop [$inst getName] has no clock" }
    dict lappend leaves [$net getName] [$inst getName]
  }
  set histogram {}
  dict for {leaf flops} $leaves { dict incr histogram [llength $flops] }
  puts $report "spare flop clock pins: [llength [concat {*}[dict values $leaves]]] on [dict size $leaves] leaves"
  dict for {pins leaves_with} $histogram { puts $report "  $leaves_with leaves with $pins spare clock pins" }

  # IDLE POWER
  read_saif -scope $scope $::env(IDLE_SAIF)
  sta::redirect_string_begin
  report_power -instances [get_cells spare_*] -digits 6
  set text [sta::redirect_string_end]
  set spare_power 0.0
  set lines 0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+spare_\S+\s*$} $line -> internal switching leakage total]} {
      set spare_power [expr {$spare_power + $total}]
      incr lines
    }
  }
  if {$lines != [llength $spares]} { error "power report lists $lines of [llength $spares] spares" }
  set values [sta::design_power [sta::cmd_scene]]
  set design_total [expr {[lindex $values 3] - [lindex $values 19] - [lindex $values 23]}]
  puts $report [format "idle power: spares %.4f mW of %.4f mW standard-cell power (%.2f%%)" \
    [expr {$spare_power * 1e3}] [expr {$design_total * 1e3}] [expr {100.0 * $spare_power / $design_total}]]
  close $report
  set input [open $::env(SPARES_REPORT)]
  puts [read $input]
  close $input
  verdict 1 "spare cells reported in $::env(SPARES_REPORT)"
}
finish SPARES
