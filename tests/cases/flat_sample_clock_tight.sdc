# Sample clock at 6 ns, faster than the layout was closed for
create_clock -name sample_clk -period 6.0 [get_ports sample_clk]
