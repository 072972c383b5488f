source flow/settings.tcl
set_thread_count $thread_count

# One corner to a session, since several loaded at once give every view the slow corner's
# clock-to-output.
set corner $::env(MODEL_CORNER)
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build_dir/final.odb
read_sdc $build_dir/timing_model.sdc
read_spef $build_dir/final.spef

file mkdir $build_dir/handoff
write_timing_model -library_name ${design_top}_$corner $build_dir/handoff/${design_top}_$corner.lib
