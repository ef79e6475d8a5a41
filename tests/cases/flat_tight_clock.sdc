# 400 ps, far below what the block closes at, so that setup fails.
create_clock -name clk -period 400 [get_ports clk]
