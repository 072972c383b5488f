# With the word "modules" the units keep their hierarchy, and only a report of cells by module
# is written, since the flat netlist gives its gates no module names.
set by_module [expr {"modules" in $argv}]
set top $::env(DESIGN_TOP)
set report_dir $::env(REPORT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $report_dir

set_thread_count $::env(THREADS)

# LIBRARIES
# The SRAM views come last, since the first Liberty file sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wire estimate falls back to the wire-load model, which oversizes
# a block of this size.
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# CELLS KEPT OUT
# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only.
# sg13g2_lgcp_1 has no test enable, and every clock gate must open in test mode.
# Latches, tristate drivers and the bus keeper have no use in this design.
# Delay cells are left to hold repair in layout.
set_dont_use {
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_dlygate*
  sg13g2_antennanp
}

# SPARE KINDS
# A metal-only revision maps onto the base's spare kinds alone (SYNTH_CELLS), with the plain flops
# whose scan twins are spare flops and the tie cells.
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
  set_dont_use sg13g2_*
  unset_dont_use $::env(SYNTH_CELLS)
}

# DESIGN
if {$by_module} { set_keep_hierarchy -all }
set_reset_inputs {rst_n hresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_verilog -sv -top $top {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# CLOCK GATES AND TIES
# Inferred gates use the same test-enable cell as the root gates, and the scan pass ties their
# test pins to test_mode.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared -group 8

synthesize

# OUTPUTS
if {$by_module} {
  report_cell_usage > $report_dir/synth_modules_raw.rpt
  set module ""
  set counts {}
  set channel [open $report_dir/synth_modules_raw.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^=== (\S+) ===} $line -> module]} continue
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+(sg13g2_\S+)} $line -> count cell]} {
      if {[string match sg13g2_buf_* $cell] || [string match sg13g2_tie* $cell]} continue
      dict incr counts $module $count
    }
  }
  close $channel
  set summary [open $report_dir/synth_modules.rpt w]
  puts $summary "module (each build of it), cells without buffers and ties"
  dict for {module count} $counts { puts $summary [format "%-40s %8d" $module $count] }
  close $summary
} else {
  write_netlist -flat $::env(SYNTH_NETLIST)
  report_cell_usage > $report_dir/synth_cells.rpt
  report_design_area > $report_dir/synth_area.rpt
  report_wns > $report_dir/synth_timing.rpt
  report_tns >> $report_dir/synth_timing.rpt
  report_checks -path_count 10 -digits 3 >> $report_dir/synth_timing.rpt
}
