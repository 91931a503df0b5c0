# The partition's tree below its clock pin built of the weakest buffer, which clocks its
# registers late. The tree's root buffers carry no fixed name, so every buffer of the
# ungated tree is weakened.
s/^ sg13g2_buf_[0-9]* \(clkbuf_[0-9a-z_]*_sample_clk\) (/ sg13g2_buf_1 \1 (/
