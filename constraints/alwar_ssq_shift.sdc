set clk_period 40.0
set hclk_period 40.0
set scan_budget 10.0
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# TEST CONTROLS
# Shift mode: scan multiplexers select the chain.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates are held open and resets come from the ports.
set_case_analysis 1 [get_ports test_mode]

source [file join $here boundary.sdc]
source /opt/signoff/sdc.tcl
source [file join $here core_axi.sdc]
source [file join $here fabric_ahb.sdc]
source [file join $here test.sdc]
source [file join $here crossings.sdc]
