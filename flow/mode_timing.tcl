source flow/settings.tcl
source flow/timing_summary.tcl
set_thread_count $thread_count

set mode $::env(TIMING_MODE)
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/alwar_ssq_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set report $build_dir/reports/mode_timing_$mode.rpt
set channel [open $report w]
timing_summary $mode $channel
close $channel
report_checks -path_delay max -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
