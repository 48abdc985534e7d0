# Give the first maximum input delay by a variable
0,/^set_input_delay 600.0000 /s/^set_input_delay 600.0000 /set budget 600\nset_input_delay $budget /
