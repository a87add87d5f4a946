set_load -pin_load 4.0000 [get_ports {cmd_ready}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
