# 150 MHZ SPEED GRADE OF THE SIXTEEN-LANE DERIVATIVE
# Read after flow/settings.tcl when the grade is built (make x16-150). It takes the derivative's
# settings and changes only what the grade needs; the plan's "Speed grade at 150 MHz" section
# derives each one.
source flow/settings_x16.tcl
set design_top alwar_ssq_x16_150

# CLOCK
# The constraints read the grade's core period and crossing bound from the environment.
set ::env(SSQ_CLK_PERIOD_NS) 6.666
set ::env(SSQ_CROSSING_NS) 6.4

# OUTLINE AND PINS
# The derivative's core and pins, so that a chip takes either grade in the same slot. The pin
# table is written from the derivative's hand-off LEF (make pin-table), and make check-same-pins
# compares the two grades' LEFs.
set core_size {2435.04 1738.80}
set pin_table flow/pins_x16.tcl

# CLOCK TREE
# The grade's tree is built as it was signed off, without the derivative's slew limit.
set max_sink_slew {}

# REGISTERS AT THE BANKS' PINS
# At 6.666 ns a bank's 5.5 ns read leaves about 0.9 ns to the register that takes it. The
# result banks' AXI4 write data registers sat in the south band beside the write channel, up to
# 0.12 pF of wire from the read pins (r28). They are fenced at their bank's pin edge as the
# coefficient registers are, with the enable logic in front of their D inputs: fenced alone,
# registers left that logic behind on a 0.12 pF wire (r29, all banks). The coefficient banks'
# logic stays free, since fencing it cost their worst read 0.29 ns (r30).
set dout_fenced_banks {u_ib0 u_ib1 u_ib2 u_ib3 u_ib4 u_ib5 u_ib6 u_ib7 u_cb0 u_cb1 u_rb0 u_rb1 u_rb2 u_rb3}
set dout_fence_logic {u_ib0 u_ib1 u_ib2 u_ib3 u_ib4 u_ib5 u_ib6 u_ib7 u_rb0 u_rb1 u_rb2 u_rb3}

# EARLIER CLOCK AT THE BANKS
# The bank reads were the grade's tightest class in every layout (r28 to r33), with the read
# registers clocked within 0.1 ns of the bank, before or after it. Each bank's clock buffer
# hangs higher up its branch, 0.25 ns ahead of the registers' leaves where the tree allows;
# the banks' inputs have over 2.4 ns of setup slack to give (r28).
set sram_clock_lead 0.25

# SETUP ON THE ROUTED WIRES
# Sign-off times the slow corner at 1.12 times the extracted capacitance, where the flow's own
# routed timing read the nominal extraction: the register reads passed there by 0.1 ns and
# missed sign-off's capacitance by 0.32 ns, behind a nand4_1 that drives 86 fF (r34). The
# routed timing reads each corner at sign-off's capacitance, and setup is repaired on the
# extracted wires with the hold round.
set routed_corner_parasitics 1
set routed_setup_margin 0.05

# DECOUPLING CELLS
# The kit's decap cells take every gap of four sites or more once the placement is final, and
# the signal nets are routed again around them; plain fill takes the narrower gaps only.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# DOUBLE SPACING
# The clock trunks and the reset tree's root and top three levels (the third is the one that
# repair's coupling warning names in this layout, r36) are routed at twice the minimum spacing
# (Metal1 0.18 and Metal2 to Metal5 0.21 um at the least), at the minimum width. At double
# width as well, a port register's clock came 0.53 ns after the mean, over sign-off's 0.5 ns
# (r38); at the minimum width it passed (r39).
set ndr_width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2}
set ndr_spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set ndr_reset_nets {reset_tree_5_*_net reset_tree_4_*_net reset_tree_3_*_net}

# RESET TREE DRIVERS
# Repair's coupling warning still named two third-level nets of the reset tree at 0.62 to 0.71
# of the supply with the rule above (r37), so that level is driven by the largest buffer too.
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}

# LEAVES ACROSS FENCES
# One leaf clocked three coefficient registers at u_cb0's pin edge and three window registers
# at u_ib3's, 290 um apart across the two banks, and its wire ran around the column along the
# die's edge: 192.7 ps of clock slew at the typical corner, over sign-off's 150 (r39). A
# leaf's registers in another fence get a leaf buffer of their own.
set split_fenced_leaves 1

# SPARE CELLS
# Kinds and counts are derived in the plan's "Spare cells" section. The room's group holds ECO
# one's logic as synthesis maps it onto these kinds (174 cells, r44) with about a third to spare,
# and each kit holds the general set for a small fix.
set spare_room_cells {
  sg13g2_xnor2_1 100 sg13g2_xor2_1 12 sg13g2_inv_1 36 sg13g2_inv_4 4 sg13g2_a22oi_1 28 sg13g2_a21oi_1 10
  sg13g2_o21ai_1 10 sg13g2_nand2_1 10 sg13g2_nand3_1 8 sg13g2_nand4_1 18 sg13g2_nor2_1 10 sg13g2_nor3_1 8
  sg13g2_nor4_1 18 sg13g2_mux2_1 8 sg13g2_buf_2 8 sg13g2_buf_8 2 sg13g2_sdfrbpq_1 8
}
set spare_kit {
  sg13g2_inv_1 4 sg13g2_inv_4 1 sg13g2_buf_2 2 sg13g2_buf_8 1 sg13g2_nand2_1 4 sg13g2_nand3_1 2
  sg13g2_nand4_1 1 sg13g2_nor2_1 4 sg13g2_nor3_1 2 sg13g2_nor4_1 1 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2
  sg13g2_a22oi_1 2 sg13g2_xor2_1 2 sg13g2_xnor2_1 2 sg13g2_mux2_1 2 sg13g2_sdfrbpq_1 2
}
set spare_kit_places {u_access.* 6 u_exec.* 6 u_regs.* 3 gen_lane* 16}

# GATED PORT REGISTERS
# With the spare flops among the access gate's sinks, six AXI4 read data registers behind
# clockgate$_5, a gate that synthesis inferred, came 0.69 ns after the mean of the port
# registers at sign-off, over its 0.5 ns (r46). The tree builder's level balancing changed
# nothing (r48). That gate takes its clock from a net of its branch about 0.3 ns earlier (r52).
set raised_gates {clockgate$_5 0.3}

# ECO ROUTING
# A metal-only revision routes its touched nets in a session of its own, with every net that
# has a wire above these layers held. On Metal1 to Metal4 the router left two to nine faults
# beside held wires at the anchor registers' pins in every attempt (r47); with Metal5 free too,
# so that no wire is held, it closed (r49).
set eco_route_layers Metal1-Metal5

# A NOR of the revision may take a wider NOR spare, whose extra inputs stay on their tie low,
# where that spare is nearer than the nearest of its own kind by more than the penalty (um). The
# room holds 8 nor3 and the registered ECO one needs 10; the two others came from kits 100 um off.
set eco_wider_spares {sg13g2_nor2_1 {sg13g2_nor3_1 sg13g2_nor4_1} sg13g2_nor3_1 {sg13g2_nor4_1}}
set eco_wider_penalty 20.0
