source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/scan.odb

# SUPPLY NETS
# The SRAM array supply joins VDD, since the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# Metal1 rails along the rows, TopMetal1 straps north to south and TopMetal2 straps east to west
# over the whole block. The TopMetal2 straps are the block's supply pins.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid block -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset [expr {$top1_pitch / 4}]
add_pdn_stripe -grid block -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset [expr {$top2_pitch / 4}]
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run north to south on Metal4. Metal5 straps cross them inside each
# macro's outline, so none runs into a channel, and TopMetal1 picks the straps up.
define_pdn_grid -name sram -macro -cells $macro_cells -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
