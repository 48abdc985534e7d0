# Take the clock and its reference register off the maximum delay of dac_valid_o
/get_ports {dac_valid_o}\]$/s/^\(set_output_delay 600.0000\) -clock \[get_clocks {clk_fast}\] \(-max -add_delay\) -reference_pin \[get_pins {[^}]*}\]/\1 \2/
