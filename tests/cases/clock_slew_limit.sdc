# a clock slew limit that no tree meets
set_max_transition -clock_path 5 [get_clocks clk_core]
