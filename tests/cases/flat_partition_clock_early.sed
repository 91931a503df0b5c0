# u_channel0's registers clocked at 0.5 ns on average, far ahead of the spine's
s/^\(latency sample_clk u_channel0 register [0-9]* [-0-9.]*\) [-0-9.]*/\1 0.5000/
