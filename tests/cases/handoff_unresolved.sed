# Cut a path to an output that the lane does not have
$a set_false_path -to [get_ports {dac_o[99]}]
