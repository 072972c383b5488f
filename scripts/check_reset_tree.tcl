# Run as: openroad -exit scripts/check_reset_tree.tcl, with TREE_DEF (a final layout), TREE_SPEF
# (its parasitics at the corner's RC), TREE_CORNER (slow or fast) and TREE_REPORT in the environment.
source [file join [file dirname [info script]] check_common.tcl]
require_inputs RESET_TREE {TREE_DEF TREE_SPEF}
source flow/settings.tcl
source flow/net_procs.tcl
set_thread_count $thread_count
set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : ""}]
if {$corner ni {slow fast}} {
  verdict 0 "TREE_CORNER must be slow or fast, not '$corner'"
  finish RESET_TREE
}

guarded RESET_TREE {
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  read_views
  read_def $::env(TREE_DEF)
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(TREE_SPEF)
  puts "corner $corner, parasitics $::env(TREE_SPEF)"

  # SINKS BY DEPTH
  # Buffers between the synchronizer's bypass and each sink of the core reset
  set block [ord::get_db_block]
  set source [$block findInst u_rst_sync.u_bypass]
  if {$source eq "NULL"} { error "no u_rst_sync.u_bypass" }
  set depths {}
  set frontier [list [[output_of $source] getNet]]
  for {set depth 0} {[llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[is_repeater $inst]} {
          lappend next [[output_of $inst] getNet]
        } else {
          dict lappend depths $depth $load
        }
      }
    }
    set frontier $next
  }
  set sinks [concat {*}[dict values $depths]]
  set levels [lsort -integer [dict keys $depths]]

  # ARRIVALS AND SLACK
  set arrivals {}
  foreach load $sinks {
    set pin [get_pins [$load getName /]]
    lappend arrivals [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
  }
  set arrivals [lsort -real $arrivals]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "recovery" : "removal"}]
  set path [lindex [find_timing_paths -path_group asynchronous -path_delay $side] 0]
  if {$path eq ""} { error "no $check check on the core reset" }
  set slack [get_property $path slack]
  set worst_end [get_full_name [get_property $path endpoint]]

  set report [open $::env(TREE_REPORT) w]
  puts $report "core reset from u_rst_sync.u_bypass, corner $corner"
  foreach depth $levels {
    puts $report [format "  %2d buffers: %5d sinks" $depth [llength [dict get $depths $depth]]]
  }
  puts $report [format "  arrival %.3f to %.3f ns (spread %.3f ns)" [lindex $arrivals 0] [lindex $arrivals end] $spread]
  puts $report [format "  worst %s slack %.3f ns at %s" $check $slack $worst_end]
  close $report
  puts [read [open $::env(TREE_REPORT)]]

  verdict [expr {[llength $sinks] > 0}] "sinks: [llength $sinks]"
  verdict [expr {[llength $levels] == 1}] "depth: every sink [join $levels { or }] buffers from the synchronizer"
  verdict [expr {$spread <= $reset_tree_spread}] [format "spread: %.3f ns, at most %.3f" $spread $reset_tree_spread]
  verdict [expr {$slack >= 0}] [format "%s: worst %.3f ns at %s" $check $slack $worst_end]
}
finish RESET_TREE
