# Bad partition view for the clock balance check: its registers' clock latency is raised to
# 2 ns, far later than the spine's, which must fail the check
/max_clock_tree_path/,/values/ s/values("[^"]*")/values("2.0,2.0,2.0,2.0,2.0,2.0,2.0,2.0,2.0")/
