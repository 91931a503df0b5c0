# The worst endpoint of the flow's late list read at -0.5 ns
0,/^endpoint /s/^endpoint [-0-9.]*/endpoint -0.5000/
