# a clock-path transition limit below the slice's tree, which the clock report must read and fail on
set_max_transition -clock_path 40 [get_clocks clk]
