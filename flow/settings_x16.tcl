# SIXTEEN-LANE DERIVATIVE
# Read after flow/settings.tcl when the derivative is built (make x16); each setting here
# replaces the block's, and the plan's "Sixteen-lane derivative" section derives it.
set design_top alwar_ssq_x16

# PINS
# The read channel's pins stood two tracks apart over the 150 um next to the arbiter, and
# horizontal routing over them overflowed by one track in every easing step.
set pin_spacing {-min_distance 4 -min_distance_in_tracks}

# RELEASED OUTLINE AND PINS
# As the block's, from release 1.1 (flow/pins_x16.tcl, which the grade takes too).
set core_size {2435.04 1738.80}
set pin_table flow/pins_x16.tcl

# CLOCK TREE
# A leaf buffer of the tree builder's stood 400 um from six AXI4 write-data registers, which
# lie on both sides of a result bank, and their clock slew came to 173 ps at the typical
# corner against sign-off's 150 (r64). With a slew limit at the registers' pins the tree keeps
# every leaf short: 106 ps.
set max_sink_slew 0.2

# RESET TREE
set reset_tree 1

# COEFFICIENT REGISTERS
# At sixteen lanes every coefficient bit is used, and the read of u_cb0 drove its register
# through 150 fF of wire after the 5.4 ns access.
set dout_fenced_banks {u_cb0 u_cb1}
