# Run as: openroad -exit scripts/report_bank_reads.tcl, with READS_DEF (a final layout), READS_SPEF
# (its slow-corner parasitics), READS_BANKS (instance names of the banks) and READS_REPORT.
source [file join [file dirname [info script]] check_common.tcl]
require_inputs READS {READS_DEF READS_SPEF}
source flow/settings.tcl

# WORST READ OF EACH BANK
# Setup at the slow corner from the bank's DOUT pins, with the path in full
guarded READS {
  foreach lib $slow_libs { read_liberty $lib }
  read_views
  read_def $::env(READS_DEF)
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(READS_SPEF)
  set report [open $::env(READS_REPORT) w]
  foreach bank $::env(READS_BANKS) {
    set pins [get_pins $bank.u_macro/*_DOUT*]
    if {![llength $pins]} { error "no DOUT pins on $bank.u_macro" }
    set path [lindex [find_timing_paths -through $pins -path_delay max] 0]
    if {$path eq ""} { error "no timed path from $bank.u_macro" }
    puts $report [format "%s: worst slack %.3f ns to %s" $bank [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $report
  foreach bank $::env(READS_BANKS) {
    report_checks -through [get_pins $bank.u_macro/*_DOUT*] -path_delay max -fields {slew capacitance fanout} \
      -digits 3 >> $::env(READS_REPORT)
  }
  puts [read [open $::env(READS_REPORT)]]
}
