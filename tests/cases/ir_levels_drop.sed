# Give the first cell of the top 0.1 V of drop on VDD (8% of 1.2 V)
2s/,[0-9.]*$/,1.100000/
