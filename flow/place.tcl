source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/pdn.odb
read_sdc $flow_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# GLOBAL PLACEMENT
# Placement weights nets by timing but leaves the netlist alone. Its own buffering left chains of
# small buffers on the wide window enables (2.9 ns late), which repair_design then did not mend.
if {$place_timing_driven} {
  global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
} else {
  global_placement -density $place_density
}

# SPARE CELLS
if {[llength $spare_room_cells] || [llength $spare_kit_places]} { source flow/spares.tcl }

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement

# REPORTS
# Slow corner only at this stage, with the derates of the constraints and ideal clocks.
file mkdir $build_dir/reports
set report $build_dir/reports/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

# CHECKPOINT
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
