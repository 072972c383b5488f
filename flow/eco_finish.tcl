source flow/settings.tcl
source flow/timing_summary.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/eco_spliced.def
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set report_dir $build_dir/reports
source flow/net_procs.tcl
set block [ord::get_db_block]

# CHECKS
# The router's rules on the whole die, open or stray wiring and antennas. Any violation stops
# the step before the checkpoint is written.
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]

# A metal ring on a net that a tie cell drives carries no signal; such rings are counted and
# listed, and every other wiring fault stops the step.
with_output_to_variable wiring { set wiring_faults [check_wiring -verbose] }
puts $wiring
set tie_rings {}
foreach {match name} [regexp -all -inline -line {^Loop (\S+)} $wiring] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  lappend tie_rings $name
  incr wiring_faults -1
}
puts "ECO TIE RINGS [llength $tie_rings] $tie_rings"
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
set violations 0
if {[file size $report_dir/eco_drc.rpt] > 0} {
  set input [open $report_dir/eco_drc.rpt]
  while {[gets $input line] >= 0} {
    if {[regexp -nocase {violation type} $line]} { incr violations }
  }
  close $input
  set violations [expr {max($violations, 1)}]
}
puts "ECO CHECKS $violations router violations, $wiring_faults wiring faults, $antennas antenna violations"
if {$violations || $wiring_faults || $antennas} {
  error "$violations router violations, $wiring_faults wiring faults and $antennas antenna violations are left"
}

# CHECKPOINT
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells] $build_dir/final.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set channel [open $report_dir/eco_timing.rpt w]
timing_summary final $channel
close $channel
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco_timing.rpt
