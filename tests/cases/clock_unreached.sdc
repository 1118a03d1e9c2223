# a clock on an input that drives no register, so the tree report must fail
create_clock -name clk -period 1000 [get_ports scan_en]
