# Run as: openroad -exit scripts/check_idle_power.tcl, with POWER_DEF (the final design), IDLE_SAIF
# and WORKLOAD_SAIF (the testbench's activity in its idle and workload windows) in the environment,
# and POWER_SPEF for the extracted parasitics (else they are estimated from placement).
source [file join [file dirname [info script]] check_common.tcl]
require_inputs IDLE_POWER {POWER_DEF IDLE_SAIF WORKLOAD_SAIF}
source flow/settings.tcl
set_thread_count $thread_count
set sdc_file [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/alwar_ssq_func.sdc"}]
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "tb_alwar_ssq/dut"}]

# LIMITS
set idle_limit_pct 15.0
set least_annotated_pct 95.0

# Standard-cell power and its parts in mW, at the typical corner
proc cell_power {} {
  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] != 24} { error "design_power gave [llength $values] values" }
  lassign [lmap index {3 7 11 15 19 23} { expr {[lindex $values $index] * 1e3} }] \
    total sequential combinational clock macro pad
  list [expr {$total - $macro - $pad}] $sequential $combinational $clock $macro
}

# Pins annotated from the activity file, and all pins
proc annotation {origin} {
  set counts {}
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> name count]} { dict set counts $name $count }
  }
  if {![dict exists $counts unannotated]} { error "unparsed activity annotation report" }
  set total 0
  foreach count [dict values $counts] { incr total $count }
  list [expr {[dict exists $counts $origin] ? [dict get $counts $origin] : 0}] $total
}

guarded IDLE_POWER {
  foreach lib $typ_libs { read_liberty $lib }
  read_views
  read_def $::env(POWER_DEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $rc_script
  set_propagated_clock [all_clocks]
  if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file readable $::env(POWER_SPEF)]} { error "POWER_SPEF $::env(POWER_SPEF) is unreadable" }
    read_spef $::env(POWER_SPEF)
    puts "parasitics from $::env(POWER_SPEF)"
  } else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }

  # Both files come from one netlist and one bench, so the second annotates every pin the first did.
  foreach run {workload idle} {
    set file $::env([string toupper $run]_SAIF)
    read_saif -scope $scope $file
    lassign [annotation saif] annotated pins
    dict set coverage $run [list $annotated $pins]
    dict set power $run [cell_power]
    lassign [dict get $power $run] cells sequential combinational clock macro
    puts [format "power %-8s %8.3f mW standard cells (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, %d of %d pins from %s" \
      $run $cells $sequential $combinational $clock $macro $annotated $pins [file tail $file]]
  }
}

# VERDICTS
foreach run {workload idle} {
  lassign [dict get $coverage $run] annotated pins
  set percent [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
  verdict [expr {$percent >= $least_annotated_pct}] [format "activity %s: %.1f%% of %d pins annotated (at least %.0f%%)" \
    $run $percent $pins $least_annotated_pct]
}
set workload [lindex [dict get $power workload] 0]
set idle [lindex [dict get $power idle] 0]
if {$workload <= 0} {
  verdict 0 "power: no workload power"
} else {
  set ratio [expr {100.0 * $idle / $workload}]
  verdict [expr {$ratio <= $idle_limit_pct}] [format \
    "idle power: %.3f mW is %.1f%% of the workload's %.3f mW, standard cells at the typical corner (at most %.0f%%)" \
    $idle $ratio $workload $idle_limit_pct]
}
finish IDLE_POWER
