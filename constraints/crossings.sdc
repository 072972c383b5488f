# CLK AND HCLK
# The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer or on
# data that a four-phase handshake holds stable, so the path is bounded by its wire and cell delay
# and its hold check is dropped.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold is meaningless between asynchronous clocks (see the bound above).
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Fabric-to-core paths end in synchronizers or on held handshake data as well, so they get the same bound.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold is meaningless between asynchronous clocks (see the bound above).
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# RESETS
# Both resets are asserted asynchronously. rst_n is released through a reset synchronizer (from the
# port directly in test mode), and hresetn on an hclk edge outside the block. Neither has an input
# delay, and each is bounded on its way to the reset pins instead.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n hresetn}]
