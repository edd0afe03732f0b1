s/^create_clock -name core_clk -period 1000 /create_clock -name core_clk -period 500 /
