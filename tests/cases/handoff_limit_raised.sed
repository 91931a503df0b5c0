# Bad hand-off model for the transition limit check: the first pin of the top's func slow
# model allows 2.5 ns, the cell library's default, in place of the SDC's 1.0 ns. The check
# must fail on it.
0,/max_transition :/s/max_transition : [0-9.]*;/max_transition : 2.50000;/
