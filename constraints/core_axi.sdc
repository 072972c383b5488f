# AXI4 MANAGER
set core_edge [at_mean_arrival clk]
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 3.3 $axi_inputs
set_input_delay {*}$core_edge -min 0.0 $axi_inputs
set_output_delay {*}$core_edge -max 3.3 $axi_outputs
set_output_delay {*}$core_edge -min 0.0 $axi_outputs
