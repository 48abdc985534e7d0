# Lane YQ branch gate with its test enable inverted, so it stays open in function mode
/u_gate_lane_yq (/,/);/s/\.test_enable_i (test_mode)/.test_enable_i (!test_mode)/
