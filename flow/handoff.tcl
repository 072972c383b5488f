source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# ABSTRACT AND NETLIST
write_abstract_lef $handoff_dir/$design_top.lef
write_verilog -remove_cells $filler_cells $handoff_dir/$design_top.v
file copy -force $build_dir/final.spef $handoff_dir/$design_top.spef

# CONSTRAINTS
# The functional constraints as they stand behind the tree. The timing views read a copy without
# the input drivers, which name the slow library and would count the driver into every arc.
write_sdc -no_timestamp $handoff_dir/$design_top.sdc
set input [open $handoff_dir/$design_top.sdc]
set output [open $build_dir/timing_model.sdc w]
while {[gets $input line] >= 0} {
  if {![string match "set_driving_cell *" $line]} { puts $output $line }
}
close $input
close $output
