# options of the place-and-route tool beyond OpenROAD's, by step; the flow's scripts append them

# clock tree: bounds on skew and on the slew at register clock pins, and the clock gates kept as they are
set tool_options(clock_tree) [list -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_gate_clones]
