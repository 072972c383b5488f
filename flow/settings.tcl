# DESIGN AND VIEWS
set design_top alwar_ssq
set build_dir build/alwar_ssq
set thread_count 8
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
if {[info exists ::env(THREADS)]} { set thread_count $::env(THREADS) }
set netlist $build_dir/synth.v
set flow_sdc constraints/alwar_ssq_flow.sdc
set func_sdc constraints/alwar_ssq_func.sdc

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_lefs [lmap cell $macro_cells { file join $kit_dir sg13g2_sram lef $cell.lef }]
set slow_libs [concat \
  [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  [lmap cell $macro_cells { file join $kit_dir sg13g2_sram lib ${cell}_slow_1p08V_125C.lib }]]
set fast_libs [concat \
  [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [lmap cell $macro_cells { file join $kit_dir sg13g2_sram lib ${cell}_fast_1p32V_m55C.lib }]]
set typ_libs [concat \
  [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
  [lmap cell $macro_cells { file join $kit_dir sg13g2_sram lib ${cell}_typ_1p20V_25C.lib }]]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Bus keeper, gate without test enable and latches stay out of every step.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*}

# FLOORPLAN
set site CoreSite
set core_utilization 0.46
set core_aspect 1.4                    ;# width over height
set core_margin {7.56 7.56 4.8 4.8}    ;# bottom top left right
# Released outline and pins, kept so that a chip takes any later build in the same slot. Laid
# out again for the core reset fix, the die came out one site narrower (r64). The pin table is
# written from the released abstract view (make pin-table).
set core_size {2408.16 1719.90}         ;# width and height, where another design's outline is kept
set channel_height 110.0               ;# between facing pin edges
set pin_edge_halo 10.0
set full_halo 40.0
set back_to_back_gap 7.56              ;# between macro edges without pins
set channel_pin_rows 4                 ;# rows left open beside each pin edge
set dout_fenced_banks {}               ;# banks whose DOUT registers are fenced at the pin edge
set dout_fence_logic {}                ;# of those banks, the ones whose cells between DOUT and the registers join too

# Column order from north to south; a bank with its pins up faces the bank above across a channel.
set west_column {u_ib0 u_ib1 u_ib2 u_ib3 u_cb0 u_rb0 u_rb1}
set east_column {u_ib4 u_ib5 u_ib6 u_ib7 u_cb1 u_rb2 u_rb3}
set pins_up {u_ib1 u_ib3 u_rb0 u_ib5 u_ib7 u_rb2}

# Tracks on the cells' grid on the signal layers
set track_pitch {0.48 0.42}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set routing_layers Metal1-Metal5

# PINS
set south_read_pins {m_axi_ar* m_axi_r*}
set south_write_pins {m_axi_aw* m_axi_w* m_axi_b*}
set south_clock_pins {clk rst_n}
set west_pins {s_ahb_* irq hclk hresetn}
set east_pins {scan_en test_mode scan_in* scan_out*}
set axi_span 640.0                     ;# each AXI group, either side of clk
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_spacing {}                     ;# options of the pin placer, which packs pins at two tracks
set pin_table flow/pins_block.tcl      ;# a table of place_pin commands that replaces the pin placer

# ROOT CLOCK GATES AND ECO ROOM
set root_gates {u_cg_access u_cg_lane u_cg_exec}
set root_gate_height 113.4             ;# above the core's south edge
set root_gate_spacing 19.2
set eco_density 40                     ;# percent allowed under a partial blockage
set eco_arbiter {width 80.0 rows 20 free 3100}
set eco_lane_gate {width 60.0 rows 15 free 1600}
set arbiter_fence_margin 80.0          ;# around the arbiter's ECO room, but for the south side
set root_enable_rows 3
set hook_cells {u_arb.u_read_offer.u_cell u_lane_hold.u_cell}
set root_enable_registers {u_regs.busy$* u_regs.coef_busy$* u_regs.cfg_we_exec_q$* u_regs.cfg_we_acc_q$* u_regs.waking$*
  u_lane_hold.*}

# SCAN
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set core_chains 7                      ;# chains 0 to 6, clk; the last chain takes hclk
set fabric_chain 7
set sync_first_stage {*sync*.stage1*}
set scan_port_buffer sg13g2_buf_1
set scan_column_width 40.0             ;# serpentine strip width when chains are ordered
set eco_spare_trees {scan_en test_mode rst_n hresetn u_rst_sync.u_bypass}

# POWER GRID
set rail_width 0.44
set top1_width 3.0
set top1_pitch 60.0
set top2_width 3.0
set top2_pitch 60.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# PLACEMENT
set place_density 0.45
set place_timing_driven 1
# Spare cells placed after global placement (flow/spares.tcl), where a design lists them: a group
# in the arbiter's ECO room and kits among the registers of the named units
set spare_room_cells {}                ;# master and count
set spare_kit {}                       ;# master and count in one kit
set spare_kit_places {}                ;# register pattern and number of kits
set spare_kit_rows 2
set spare_room_margin 0.0               ;# um either side of the arbiter's room that its group spreads over
set spare_tie_fanout 12

# RESET TREE
# A derivative may distribute the core reset as a balanced tree, built in a stage of its own
# between placement and stitching (flow/reset_tree.tcl).
set reset_tree 0
set reset_tree_fanout 8                ;# the library's fanout limit
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}   ;# from the leaves up
set reset_tree_spread 1.0              ;# ns, arrival spread over the sinks that make check-reset-tree allows

# CLOCK TREE
# The tree is built with six sinks a leaf at most, the ECO regions' limit, everywhere. Leaves of
# eight split afterwards in the regions hung new buffers on parents up to 400 um away, which
# slowed those parents and put a port register 0.45 ns after the mean.
set leaf_size 8                        ;# the library's fanout limit
set eco_leaf_size 6
set cluster_size 6
set max_sink_slew {}                   ;# ns at the registers' clock pins, where the tree builder is given a limit
set eco_leaf_reach 20.0                ;# ring around each ECO region whose leaves keep spare slots
set eco_parent_reach 150.0             ;# from a full leaf in a region to the net that drives its new half
set eco_move_reach 40.0                ;# how far a single sink may move to another leaf
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_lead 0.0                ;# ns; where above 0, the banks' clock pins hang higher up the tree by this much
set raised_gates {}                    ;# clock gates, each with the lead in ns by which it hangs higher
set split_fenced_leaves 0              ;# 1: a leaf's registers in another fence get a leaf buffer of their own
set hold_margin 0.1                    ;# ns, for the SRAM inputs, whose hold misses came back after routing
set setup_margin 0.2                   ;# ns; sign-off prices slow wires at 1.12 times their capacitance
set cap_margin 20                      ;# percent; a routed SRAM read data net came 35 % over its estimate

# ROUTING
# Metal2 and Metal3 are held back most, since pin access crowds them and crowding them slows
# detailed routing. At 0.65, 0.5 and 0.15 above, the access sequencer overflowed by 17 tracks on
# vertical edges, and 0.55 and 0.45 still left a few tracks in some placements.
set layer_adjustments {Metal1 0.3 Metal2 0.5 Metal3 0.4 Metal4 0.05 Metal5 0.05}
# A gcell under a TopMetal1 strap loses about six Metal2 and six Metal4 tracks to the via stacks
# at its rails. Where dense logic meets a strap (the access sequencer's column at x 860 um),
# one or two tracks remained after two easing steps, and none after four.
set overflow_retries 4                 ;# final routes with Metal2 and Metal3 eased by the step below
set adjustment_step 0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 20
set routed_antenna_margin 5            ;# percent, on the detailed wires after the last route
set mouth_depth 50.0                   ;# either side of a channel's spine end, for its overflow
set route_threads 8
set eco_route_layers Metal1-Metal4    ;# the layers that a metal-only revision may change
set routed_hold_margin 0.06            ;# after extraction; sign-off read SRAM hold 25 ps below the flow
set routed_cap_margin 12               ;# percent; sign-off's slow corner takes 1.12 times the extracted capacitance
# Sign-off times the slow corner at 1.12 times the extracted capacitance. The register reads,
# behind gates that drive 90 to 105 fF of wire, passed the flow's nominal routed timing by
# 0.33 to 0.38 ns and sign-off by 0.06 ns in the block, and missed it by 0.10 ns in the
# derivative (r64). The routed timing reads each corner at sign-off's capacitance, and setup
# is repaired on the extracted wires with the hold round. The grade sets its own margin.
set routed_setup_margin 0.35           ;# ns
set routed_corner_parasitics 1
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {}                     ;# placed before the final detailed route, where a design names them
# A design may route its clock trunks and the reset tree's top levels by a non-default rule: the
# rule's widths and spacings per layer (none by default), the reset tree's nets by pattern and its
# root buffer, whose input net is taken too.
set ndr_width {}
set ndr_spacing {}
set ndr_reset_nets {reset_tree_5_*_net reset_tree_4_*_net}
set ndr_reset_root reset_tree_5_0

# DERIVATIVES
# A derivative's settings (VARIANT_SETTINGS, such as flow/settings_x16.tcl) follow and change only
# what differs from the block's.
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
  source $::env(VARIANT_SETTINGS)
}
