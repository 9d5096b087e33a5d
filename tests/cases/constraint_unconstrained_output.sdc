# bad constraint for the global placement check: one bus output without its output delay
unset_output_delay -clock clk [get_ports {bus_out_data[0]}]
