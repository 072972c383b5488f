# AHB-LITE SUBORDINATE AND INTERRUPT
set fabric_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports s_ahb_* -filter "direction == input"]
set ahb_outputs [get_ports {s_ahb_* irq} -filter "direction == output"]
set_input_delay {*}$fabric_edge -max 8.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 8.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

