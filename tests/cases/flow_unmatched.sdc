# Constraints with a port that the engine lacks and an input left without delay, for the flow checks.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_input_delay -clock core_clk 377 [get_ports {in_i[*] in_sample}]
