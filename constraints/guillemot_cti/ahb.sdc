# AHB-LITE SLAVE
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq}]

set_input_delay {*}$bus_clock -max 2200 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 2000 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs
