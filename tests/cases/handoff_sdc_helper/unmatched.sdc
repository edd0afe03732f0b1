create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -clock core_clk -max 400 [get_ports fe_sync]
set_false_path -hold -to [get_cells u_spare_slicer]
