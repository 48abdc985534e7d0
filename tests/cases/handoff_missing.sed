# Drop both output delays of dac_o[0]
/^set_output_delay .*\[get_ports {dac_o\[0\]}\]$/d
