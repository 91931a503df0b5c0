# The partition's clock root driven by the weakest buffer, which clocks its registers late
s/^ sg13g2_buf_[0-9]* clkbuf_0_sample_clk (/ sg13g2_buf_1 clkbuf_0_sample_clk (/
