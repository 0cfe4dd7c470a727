# a clock-path slew limit below the tree's slowest edges, for the clock report's fault run
set_max_transition -clock_path 0.10 [all_clocks]
