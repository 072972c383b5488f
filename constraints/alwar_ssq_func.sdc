set clk_period 7.299
set hclk_period 20.0
set scan_budget [expr {0.25 * $clk_period}]
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# TEST CONTROLS
# Functional mode: scan multiplexers select functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables and resets come through the synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join $here boundary.sdc]
source /opt/signoff/sdc.tcl
source [file join $here core_axi.sdc]
source [file join $here fabric_ahb.sdc]
source [file join $here test.sdc]
source [file join $here crossings.sdc]
